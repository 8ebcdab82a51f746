# CLOCKS
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Sign-off holds scan_en low in this mode. The implementation flow sets
# ACKEE_FLOW_SCAN_EN_FREE to leave it free, because the shift paths then get
# their hold repair from the same session.
if {![info exists ::env(ACKEE_FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budgets count from the registers' mean clock arrival (a reference pin once
# the tree is built).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# CORE_CLK: OPERAND READS
set read_inputs [get_ports {core*_rd*_valid core*_rd*_addr*}]
set_input_delay {*}$core_clock -max 480 $read_inputs
set_input_delay {*}$core_clock -min 0 $read_inputs
set read_outputs [get_ports {core*_rd*_data* core*_rd*_not_ready}]
set_output_delay {*}$core_clock -max 430 $read_outputs
set_output_delay {*}$core_clock -min 0 $read_outputs

# CORE_CLK: WRITEBACK AND WAIT
set writeback_inputs [get_ports {core*_wb_valid core*_wb_addr* core*_wb_data* core*_wait_valid core*_wait_thread*}]
set_input_delay {*}$core_clock -max 430 $writeback_inputs
set_input_delay {*}$core_clock -min 0 $writeback_inputs
set_output_delay {*}$core_clock -max 430 [get_ports core*_wb_hold]
set_output_delay {*}$core_clock -min 0 [get_ports core*_wb_hold]

# CORE_CLK: MESSAGE LINK
set link_inputs [get_ports {msg_valid msg_header* msg_words*}]
set_input_delay {*}$core_clock -max 585 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 585 [get_ports msg_credit*]
set_output_delay {*}$core_clock -min 0 [get_ports msg_credit*]

# CORE_CLK: RESET
# core_rst_n leaves the cluster's reset controller register, so 400 ps are
# allowed outside and about 600 ps remain to spread it over the 345 um row.
set_input_delay {*}$core_clock -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports core_rst_n]

# CORE_CLK: SCAN
# The chains carry no functional data, so they get the shift budget of 40%.
# Chains 0 to 14 are clocked by core_clk and chain 15 by fabric_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 427 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 427 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
if {[info exists ::env(ACKEE_FLOW_SCAN_EN_FREE)]} {
  set_input_delay {*}$core_clock -max 427 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # Only the flow reads this. scan_en is left free for the hold repair of the
  # shift paths; it changes only while the 10 ns shift clock runs, so its
  # setup to the functional clocks is not repaired.
  set_false_path -setup -from [get_ports scan_en]
}

# FABRIC_CLK: AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# FABRIC_CLK: RESET
# fabric_rst_n only reaches the AHB slave at the west end, so it gets the AHB budget.
set_input_delay {*}$fabric_clock -max 1250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_clock -min 0 [get_ports fabric_rst_n]

# FABRIC_CLK: SCAN
set_input_delay {*}$fabric_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# core_clk and fabric_clk are asynchronous. Single signals cross as levels,
# each into a two-flop synchronizer. These are the enables and the status
# request into the core domain, and the status acknowledge and the registered
# core reset into the fabric domain. ECO 2 adds its stall bit and its clear
# acknowledge into the fabric domain and its clear request into the core
# domain. The status snapshot crosses as held data. The core domain loads its
# hold registers when it sees a new request and keeps them until the next,
# and the fabric domain copies them once the synchronized acknowledge answers
# that request. Every crossing is bounded to one core period, so the bits of a
# snapshot have settled well before they are copied.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound for the fabric to core direction.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# A synchronizer samples at any phase, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same for the fabric to core direction.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
