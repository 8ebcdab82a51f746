# The offset list is the clock tree step's own (make offsets-commit).
include = ["signoff/ackee_mdp.limits.toml", "signoff/ackee_mdp.offsets.toml"]
design = "build/eco2/$source/design.json"

# source = "case" judges the unchanged RTL with this change's testbench (make
# eco2-case builds it and any other bad input), and database = "src" a quick
# netlist of the changed RTL that make eco2-crossings links
[vars]
source = "src"
database = "final"

[files]
synth = "build/eco2/synth.v"
odb = "build/eco2/$database.odb"
gds = "build/eco2/final.gds"

[frozen]
start = "build/flow/fix.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_stall.stall$_SDFF_PN0_", "u_stall.clear_ack$_DFF_P_", "u_stall_clear_request_sync.meta_q$_DFF_P_",
  "u_stall_clear_request_sync.sync_out$_DFF_P_", "u_ahb.clear_pending_q$_SDFF_PN0_", "u_ahb.stall_clear_request$_SDFF_PN0_",
  "u_stall_sync.meta_q$_DFF_P_", "u_stall_sync.sync_out$_DFF_P_", "u_stall_clear_ack_sync.meta_q$_SDFF_PN1_",
  "u_stall_clear_ack_sync.sync_out$_SDFF_PN1_"]
reason = "the stall status is a script on the routed base database, which keeps its macros, pins, clock tree and placement. The ten flops of the change are new sinks on existing clock leaves, so the clock tree check lists them."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Budgets that the specification leaves to the block, as in the base revision
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after global placement"

[[allow]]
what = "constant_output"
names = ["core*_wb_hold"]
reason = "the writeback hold is tied low in this revision and is driven only by the first late change"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the register map defines no read data above bit 17, so these bits read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and the slave treats both alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register of this revision has writable bits above bit 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable", "u_ahb.status_request", "u_ingress.status_ack", "u_ingress.status_rst_n"]
reason = "core enables, the status request and acknowledge, and the registered core reset for the fabric side of the status handshake are levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.status_hold"]
to = ["u_ahb.status_q"]
reason = "the status snapshot is held in the core domain and copied only while the synchronized acknowledge answers the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_stall.stall"]
reason = "the sticky stall bit is a level that holds a stall of any length, through a two-flop fabric_clk synchronizer to STALL[0]"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.stall_clear_request"]
reason = "the clear request is a level held until its acknowledge is seen, through a two-flop core_clk synchronizer, and the core side acts on its rising edge alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_stall.clear_ack"]
reason = "the clear acknowledge is a level that follows the synchronized request, through a two-flop fabric_clk synchronizer"

# The stall runs of this change, besides the base runs of the design JSON
[[extra_bench]]
top = "ackee_mdp_tb"
files = ["build/eco2/$source/model/mdp_reference.sv", "build/eco2/$source/tb/ackee_mdp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stall_status"]

[power]
workload = "test=workload"

# Small hand-off views, committed by make views-commit REVISION=eco2 and built again by make views REVISION=eco2
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/views/eco2/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/views/eco2/*.lib"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/views/eco2/*.sdc"
