# HOLD ENDPOINTS
# Fast-corner hold of the worst endpoints, with their start point and class,
# on a database with either the global-route estimate or a SPEF per corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)

source $::env(PROJECT_DIR)/flow/scripts/rc.tcl
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef -corner slow $::env(HOLD_SPEF)/SS.spef
  read_spef -corner fast $::env(HOLD_SPEF)/FF.spef
} else {
  source $::env(PROJECT_DIR)/flow/scripts/route.tcl
  global_route
  estimate_parasitics -global_routing
}

# Read once the parasitics are in, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]

proc endpoint_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} { return output_port }
  if {[get_property $start is_port]} {
    if {[string match scan_in* [get_full_name $start]]} { return scan_in_port }
    return input_port
  }
  set cell [get_cells -of_objects $end]
  set master [get_property $cell ref_name]
  if {[string match fakeregfile* $master]} { return macro_pin }
  if {[string match */SI $end_name]} { return scan_link }
  if {[string match */SE $end_name]} { return scan_enable }
  return register
}

set out [open $::env(HOLD_REPORT) w]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_LIMIT)] {
  puts $out [format "%s %.2f %s %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [endpoint_class $path] [get_full_name [get_property $path startpoint]]]
}
close $out
