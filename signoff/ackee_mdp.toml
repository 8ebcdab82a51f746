# The offset list is the clock tree step's own (make offsets-commit).
include = ["signoff/ackee_mdp.limits.toml", "signoff/ackee_mdp.offsets.toml"]
design = "design.json"

# stage = "final" judges the routed database before its last repair, and
# "place" or "cts" an earlier one while working
[vars]
stage = "fix"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Budgets that the specification leaves to the block: the resets come from a
# register of the cluster's reset controller, and the scan ports in the
# functional mode keep the shift mode's 40% so that one SDC serves both.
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
reason = "the writeback hold is tied low in the base revision and is driven only by the first late change"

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
reason = "no register of the base revision has writable bits above bit 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable", "u_ahb.status_request", "u_ingress.status_ack", "u_ingress.status_rst_n"]
reason = "core enables, the status request and acknowledge, and the registered core reset for the fabric side of the status handshake are levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.status_hold"]
to = ["u_ahb.status_q"]
reason = "the status snapshot is held in the core domain and copied only while the synchronized acknowledge answers the request"

[power]
workload = "test=workload"

# Small hand-off views, committed by make views-commit REVISION=base and built again by make views REVISION=base
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/views/base/*.sdc"
