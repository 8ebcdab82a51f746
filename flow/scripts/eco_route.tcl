# ROUTING OF CHANGED NETS ON A ROUTED DATABASE
# Shared by the fix stage and both late changes. The caller has started an
# incremental global route, made its edits and legalized them. The nets given
# lose their wires and are routed again; every other net keeps its wires, which
# the router takes as initial routing and leaves alone in its first three
# passes.
#
# Should the router still stop on a pin without access point (DRT-1231), with
# the database unchanged, the net on that pin is routed again with the changed
# ones, and the router is run once more.

proc eco_route {nets drc_report {attempts 3}} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_route: [llength $nets] nets routed again, $destroyed of them had wires"
  global_route -end_incremental

  # CLOCK NON-DEFAULT RULES
  # Read back from the database, the tree's nets with a non-default rule
  # break its spacing to the M2 rails in about 110 places (fix-02), although
  # the flow's route left none. The router then rips up their neighbours and
  # can stop on a flop pin without access point. A rule matters only to a
  # net that is routed, so it is taken off the nets that keep their wires for
  # the router and put back after it.
  set rerouted {}
  foreach net $nets { dict set rerouted [$net getName] 1 }
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
  puts "eco_route: [expr {[llength $rules] / 2}] nets keep their wires without their non-default rule"

  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # The router's error names the pin only in the log, so the log is kept.
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      puts "eco_route: attempt $attempt routed in [expr {([clock seconds] - $start) / 60}] minutes"
      foreach {net rule} $rules { $net setNonDefaultRule $rule }
      return $attempt
    }
    puts "eco_route: attempt $attempt stopped after [expr {([clock seconds] - $start) / 60}] minutes: $message"

    # PIN WITHOUT ACCESS POINT
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "eco_route: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
        error "eco_route: no pin $pin in the database"
      }
      set net [$iterm getNet]
      puts "eco_route: pin $pin, net [$net getName] routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "eco_route: detailed routing did not finish in $attempts attempts"
}
