# ECO ROUTE: THE WHOLE-DIE BRANCH
# make eco-route-whole-case runs this script twice on a routed database
# (ACKEE_CASE_DB, the base's fix.odb by default) through the flow's run
# target, as the fix stage runs fix.tcl. The router's reports of the first
# attempts are made up from the files in ACKEE_CASE_REPORTS, one an attempt,
# and the attempt after them is the real router.
#
# With two reports of 3 violations each (violations.rpt twice), the second
# attempt leaves no fewer than the first, so eco_route must take every
# signal net's wires away and route the die again from the guides in the
# third. The case passes when eco_route returns 3, no signal net had a wire
# going into the third attempt, every net with two or more pins has one after
# it, the router's last report is empty and every non-default rule is back.
# With 3 and then 2 violations (fewer.rpt), the branch must not be taken, so
# the same checks fail: this is the bad input that the case is seen to fail on.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ACKEE_CASE_DB)
set block [ord::get_db_block]

proc case_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}
proc case_wired {nets} {
  set wired 0
  foreach net $nets { if {[$net getWire] ne "NULL"} { incr wired } }
  return $wired
}
proc case_rules {block} {
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { lappend rules "[$net getName] [$rule getName]" }
  }
  return [lsort $rules]
}

set nets [case_signal_nets $block]
set rules_before [case_rules $block]
puts "case: [llength $nets] signal nets with two or more pins, [case_wired $nets] with wires; [llength $rules_before] nets with a non-default rule"
if {[case_wired $nets] != [llength $nets]} { error "case: the input database is not fully routed" }

remove_fillers
source $::env(PROJECT_DIR)/flow/scripts/route.tcl
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl

# The router: made-up reports first, then the real one.
rename detailed_route case_detailed_route
set ::case_reports $::env(ACKEE_CASE_REPORTS)
set ::case_calls 0
set ::case_wired_into_real -1
set ::case_nets $nets
proc detailed_route {args} {
  incr ::case_calls
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {$::case_calls <= [llength $::case_reports]} {
    set made_up [lindex $::case_reports [expr {$::case_calls - 1}]]
    file copy -force $made_up $report
    puts "case: attempt $::case_calls: the router's report is made up from [file tail $made_up]"
    return
  }
  set ::case_wired_into_real [case_wired $::case_nets]
  puts "case: attempt $::case_calls: the router runs, with $::case_wired_into_real of [llength $::case_nets] signal nets wired"
  case_detailed_route {*}$args
}

set out $::env(ACKEE_CASE_OUT)
file mkdir $out
set attempt [eco_route {} $out/case_drc.rpt]

set failed 0
proc case_judge {ok text} {
  if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failed }
}
set expected [expr {[llength $::case_reports] + 1}]
case_judge [expr {$attempt == $expected}] "eco_route returned attempt $attempt (expected $expected)"
case_judge [expr {$::case_wired_into_real == 0}] \
  "signal nets wired going into the real router: $::case_wired_into_real (expected 0, every wire taken away)"
set wired [case_wired $nets]
case_judge [expr {$wired == [llength $nets]}] "signal nets wired after it: $wired of [llength $nets]"
set handle [open $out/case_drc.rpt]
set left [regexp -all -line {^violation type:} [read $handle]]
close $handle
case_judge [expr {$left == 0}] "violations in the router's last report: $left"
set rules_after [case_rules $block]
case_judge [expr {$rules_after eq $rules_before}] \
  "non-default rules after it: [llength $rules_after] nets, [expr {$rules_after eq $rules_before ? {as before} : {not as before}}]"
if {[info exists ::env(ACKEE_CASE_WRITE)]} { write_db $out/case_routed.odb }
puts "case: $failed failed"
if {$failed} { exit 1 }
