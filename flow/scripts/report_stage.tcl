# STAGE REPORT
# Timing at both corners with estimated parasitics, cells and Vt mix.
# Sign-off's view of the SDC: scan_en is held low as in the functional mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)
unset -nocomplain ::env(ACKEE_FLOW_SCAN_EN_FREE)
if {[info exists ::env(FLOW_REPORT_TREE)]} { set ::clock_tree_built 1 }
read_sdc $::env(PROJECT_DIR)/flow/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/scripts/rc.tcl
# Clock wires as the clock tree step estimates them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { incr vt_count($vt) }
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "report: %d cells, %.0f um2, LVT %d RVT %d SLVT %d (%.1f%% SLVT)" $cells [expr {$area / $unit / $unit}] \
  $vt_count(L) $vt_count(R) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cells}]]

foreach corner {slow fast} {
  puts [format "report: %s setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes slow
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes fast

# Worst path of each kind: register to register, from the macros, from inputs, to outputs.
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "direction == output"]
foreach {label from to} [list registers [all_registers -clock_pins] [all_registers -data_pins] \
  macros $macro_pins [all_registers -data_pins] \
  inputs [all_inputs] [all_registers -data_pins] \
  outputs [all_registers -clock_pins] [all_outputs]] {
  puts "report: worst path from $label"
  report_checks -path_delay max -from $from -to $to -digits 1 -scenes slow -format full
}

# CORE RESET
puts "report: worst path from core_rst_n"
report_checks -path_delay max -from [get_ports core_rst_n] -digits 1 -scenes slow -format full_clock_expanded \
  -fields {fanout cap slew}
report_checks -path_delay min -from [get_ports core_rst_n] -digits 1 -scenes fast
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts "report: $hold_cells hold buffers"
