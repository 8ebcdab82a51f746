# CLOCKS
# Both clock ports carry the 100 MHz tester shift clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# CORE_CLK PORTS
# Every port of the core domain, scan chains 0 to 14 included, gets 40% of the
# shift period in and out.
set core_inputs [get_ports {core*_rd*_valid core*_rd*_addr* core*_wb_valid core*_wb_addr* core*_wb_data*
  core*_wait_valid core*_wait_thread* msg_valid msg_header* msg_words* core_rst_n}]
set core_outputs [get_ports {core*_rd*_data* core*_rd*_not_ready core*_wb_hold msg_credit*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# FABRIC_CLK PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*
  fabric_rst_n scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_clock -max 4000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# CLOCK CROSSINGS
# The functional crossings stay in place while shifting: levels into two-flop
# synchronizers and the status snapshot as held data copied under its request
# and acknowledge handshake (see the functional mode). They keep the one core
# period bound of the functional mode.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound for the fabric to core direction.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# A synchronizer samples at any phase, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same for the fabric to core direction.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
