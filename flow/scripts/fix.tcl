# LAST VIOLATIONS ON THE ROUTED DATABASE
# Slew and capacitance misses that the final database still has are repaired
# here with a 5% margin, and only the cells that this adds or resizes are
# placed again. The result is written as the fill database of the fix variant,
# whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The sign-off extraction's via resistances make long nets slower than the
# flow's own extraction does (0.32 ns against 0.06 ns at one buffer input), so
# its parasitics of the final database are read here.
read_spef -corner slow $::env(ACKEE_FIX_SPEF)/SS.spef
read_spef -corner fast $::env(ACKEE_FIX_SPEF)/FF.spef

# BEFORE
# A database with no miss at the library's limits, which are sign-off's, is
# taken over unchanged. The repair then keeps a 5% margin.
report_check_types -max_slew -max_capacitance -violators
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "fix: $misses slew and capacitance misses"
file mkdir $::env(ACKEE_FIX_RESULTS)
if {$misses == 0} {
  close [open $::env(ACKEE_FIX_RESULTS)/unchanged w]
  exit
}

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
source $::env(PROJECT_DIR)/flow/scripts/route.tcl
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5 -verbose
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# TOUCHED NETS
# A net keeps its wires unless one of its cells is new, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  puts "fix: [$inst getName] [lindex $now 0] at [lindex $now 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "fix: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTING
# The router passes over the whole die however few nets changed, about 20
# minutes here, so it runs only when a net lost its wires.
if {[dict size $touched] > 0} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/7_fix_drc.rpt -verbose 1 {*}$arguments
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ACKEE_FIX_RESULTS)/6_1_fill.odb
