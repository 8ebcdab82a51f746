source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(PROJECT_DIR)/flow/scripts/rc.tcl
# The sign-off extraction's via resistances make long nets slower than the
# flow's own extraction does (0.32 ns against 0.06 ns at one buffer input), so
# its parasitics of the final database are read here.
read_spef -corner slow $::env(ACKEE_FIX_SPEF)/SS.spef
read_spef -corner fast $::env(ACKEE_FIX_SPEF)/FF.spef

# The SDC is read once the parasitics are in, so that the port budgets count
# from the register that sign-off's own parasitics put nearest the mean clock
# arrival, as sign-off's do.
set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]

# BEFORE
# A database with no miss at the library's limits, which are sign-off's, and
# with the hold goal met, is taken over unchanged, because any repair costs a
# pass of the router over the die. Clock nets are left to the tree, so a clock
# pin alone changes nothing.
#
# Slew and capacitance: a repair keeps a 5% margin. ACKEE_FIX_TRIGGER (a
# percentage of the limit) repairs a database with pins that only come near
# it, as in the trial of the stage's routing.
#
# Hold: sign-off's goal is 10 ps in every mode and corner. The flow repairs
# hold before routing on estimated wires, and routing then takes a few ps at
# some endpoints (release 1.0: from 10 ps of margin to +5.0 ps at FF). Here the
# wires are sign-off's own, so the repair needs no allowance for estimate
# error, and a database under 12 ps (ACKEE_FIX_HOLD_TRIGGER) is repaired to
# 12 ps (ACKEE_FIX_HOLD_MARGIN). A margin of 15 ps found 5,962 endpoints to
# repair on flow-12's database and had added 2,300 buffers (1.4% of cell area)
# before it was stopped, more than the utilization band leaves.
# The repair may not take setup below the setup goal of 20 ps.
set trigger [expr {[info exists ::env(ACKEE_FIX_TRIGGER)] ? $::env(ACKEE_FIX_TRIGGER) : 0}]
set hold_trigger [expr {[info exists ::env(ACKEE_FIX_HOLD_TRIGGER)] ? $::env(ACKEE_FIX_HOLD_TRIGGER) : 12}]
set hold_margin [expr {[info exists ::env(ACKEE_FIX_HOLD_MARGIN)] ? $::env(ACKEE_FIX_HOLD_MARGIN) : 12}]
set setup_goal 20
set margin 5
set slew [expr {100.0 * [sta::max_slew_check_slack_limit]}]
set capacitance [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
puts [format "fix: least slew slack %.1f%% and capacitance slack %.1f%% of the limit" $slew $capacitance]
report_check_types -max_slew -max_capacitance -violators
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
puts [format "fix: worst hold slack %.1f ps, worst setup slack %.1f ps" $hold_before $setup_before]
# The endpoints nearest the hold goal, for the record of what routing took.
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -slack_max $hold_trigger
file mkdir $::env(ACKEE_FIX_RESULTS)
set repair_slew [expr {$slew < $trigger || $capacitance < $trigger}]
set repair_hold [expr {$hold_before < $hold_trigger}]
# Clock drivers that clock_slew.tcl found with a register clock pin near
# sign-off's typical-corner limit, each with its next drive strength.
set clock_swaps {}
if {[info exists ::env(ACKEE_FIX_CLOCK_LIST)]} {
  set handle [open $::env(ACKEE_FIX_CLOCK_LIST)]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { error "fix: unparsed line in $::env(ACKEE_FIX_CLOCK_LIST): $line" }
    lappend clock_swaps {*}$line
  }
  close $handle
}
puts "fix: [expr {[llength $clock_swaps] / 2}] clock drivers to swap for slew at typical"
if {!$repair_slew && !$repair_hold && ![llength $clock_swaps]} {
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
# A swapped clock driver may move to a free place; the clock gates are
# dont-use for the repairs, so they are swapped here by name.
foreach {name master} $clock_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "fix: no instance $name to swap" }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "fix: no master $master for $name" }
  puts "fix: clock driver $name [[$inst getMaster] getName] -> $master"
  $inst swapMaster $new
  $inst setPlacementStatus PLACED
}
if {$repair_slew} {
  repair_design -slew_margin $margin -cap_margin $margin -verbose
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_goal -max_buffer_percent 10 -verbose
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} { incr hold_buffers }
  }
  puts "fix: hold repair added $hold_buffers cells"
}
# New cells keep a free site on each side. Abutting a locked cell, a hold
# buffer can take the access to its neighbour's pins (flow-16's first round:
# DRT-1231 on a flop's SE pin, then 70 violations that three more router
# attempts left in the same places).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# TOUCHED NETS
# A net keeps its wires unless one of its cells is new, resized or moved.
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  lappend changed $inst
  puts "fix: [$inst getName] [lindex $now 0] at [lindex $now 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "fix: [llength $changed] cells added, resized or moved"
if {![llength $changed]} {
  close [open $::env(ACKEE_FIX_RESULTS)/unchanged w]
  exit
}

# ROUTING
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
eco_route [dict values $touched] $::env(REPORTS_DIR)/7_fix_drc.rpt $changed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
# The new cells' wires are estimated here; sign-off extracts them.
report_check_types -max_slew -max_capacitance -violators
puts [format "fix: worst hold slack %.1f ps, worst setup slack %.1f ps after the repair (new wires estimated)" \
  [sta::worst_slack -min] [sta::worst_slack -max]]
write_db $::env(ACKEE_FIX_RESULTS)/6_1_fill.odb
