# ROUTING OF CHANGED NETS ON A ROUTED DATABASE
# Shared by the fix stage and both late changes. The caller has started an
# incremental global route, made its edits and legalized them. The nets given
# lose their wires and are routed again; every other net keeps its wires, which
# the router takes as initial routing and leaves alone in its first three
# passes.
#
# Should the router still stop on a pin without access point (DRT-1231), with
# the database unchanged, the net on that pin is routed again with the changed
# ones, and the router is run once more. Violations left at the end send the
# nets near them round again, and violations that do not fall send the whole
# die round again from its guides (see LEFT VIOLATIONS).

# KEPT WIRES OVER NEW CELLS
# A kept M1 or M2 wire that crosses a new cell blocks the cell's pins, and the
# router leaves kept wires alone in its first three passes, so it reports the
# conflict and only its later passes, which rip up kept nets, can resolve it
# (ECO 1's first route: 72 of 263 violations after the second pass were kept
# nets on new cells). Such nets are routed again with the changed ones.
proc eco_blocking_nets {cells nets} {
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [eco_nets_in_boxes $boxes $nets {M1 V1 M2}]
}

# Nets other than those given with a wire shape on the given layers (all
# layers when none are given) inside any of the boxes, in database units.
proc eco_nets_in_boxes {boxes nets {layers {}}} {
  set skip {}
  foreach net $nets { dict set skip [$net getName] 1 }
  set blocking {}
  set path [odb::dbWirePath]
  set pathShape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set found 0
    while {!$found && [$paths getNextPath $path]} {
      while {!$found && [$paths getNextShape $pathShape]} {
        set shape [$pathShape cget -shape]
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ([llength $layers] && [$layer getName] ni $layers)} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} { lappend blocking $net }
  }
  return $blocking
}

proc eco_route {nets drc_report {cells {}} {attempts 4}} {
  set block [ord::get_db_block]
  if {[llength $cells]} {
    set blocking [eco_blocking_nets $cells $nets]
    puts "eco_route: [llength $blocking] kept nets cross the [llength $cells] new or moved cells on M1 or M2"
    set nets [concat $nets $blocking]
  }
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_route: [llength $nets] nets routed again, $destroyed of them had wires"
  # The list is kept beside the DRC report, to compare with the nets whose
  # wires changed.
  set list [open [file rootname $drc_report]_nets.txt w]
  foreach net $nets { puts $list [$net getName] }
  close $list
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

  # Violations that the last attempt with a report left; -1 before the first.
  set previous -1
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # The router's error names the pin only in the log, so the log is kept.
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # LEFT VIOLATIONS
      # The router can end its passes with violations and no error (ECO 1 on
      # release 1.2's base: 42, 14 of them shorts, after a retry for
      # DRT-1231), which sign-off's connectivity checks and its sampled DRC
      # did not report. Its final report must be empty; otherwise the nets it
      # names lose their wires and are routed again in the next attempt.
      if {![file isfile $drc_report]} { error "eco_route: the router wrote no report at $drc_report" }
      set handle [open $drc_report]
      set report [read $handle]
      close $handle
      set left [regexp -all -line {^violation type:} $report]
      if {$left == 0} {
        puts "eco_route: attempt $attempt routed in [expr {([clock seconds] - $start) / 60}] minutes"
        foreach {net rule} $rules { $net setNonDefaultRule $rule }
        return $attempt
      }
      set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $report]]
      file copy -force $drc_report [file rootname $drc_report]_attempt$attempt.rpt

      # WHOLE DIE AGAIN
      # On flow-16's second fix round the same 4 violations stayed through
      # three attempts that routed the named nets and every net within 3 um of
      # a marker again. Once an attempt leaves no fewer violations than the one
      # before, every signal net loses its wires and the next attempt routes
      # the die again from the kept guides, with the clock tree's rules on.
      if {$previous >= 0 && $left >= $previous && $attempt < $attempts} {
        puts "eco_route: attempt $attempt ended after [expr {([clock seconds] - $start) / 60}] minutes with $left violations, no fewer than the $previous before; every signal net is routed again"
        foreach {net rule} $rules { $net setNonDefaultRule $rule }
        set rules {}
        set whole 0
        foreach net [$block getNets] {
          if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr whole
          }
        }
        puts "eco_route: $whole nets lost their wires"
        set previous $left
        continue
      }
      set previous $left
      puts "eco_route: attempt $attempt ended after [expr {([clock seconds] - $start) / 60}] minutes with $left violations on [llength $names] nets, which are routed again"
      set again {}
      foreach name $names {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net eq "NULL"} { set net [$block findNet [string range $name 4 end]] }
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend again $net
      }

      # NEIGHBOURS OF THE MARKERS
      # Routing only the named nets again left ECO 1's 42 violations of
      # flow-15 in place through three attempts, because the nets that boxed
      # them in kept their wires. Every net with a wire within a margin of a
      # marker, 1 um and then 3 um, is routed again with them.
      set margin [expr {round(($attempt == 1 ? 1.0 : 3.0) * [$block getDbUnitsPerMicron])}]
      set scale [$block getDbUnitsPerMicron]
      set boxes {}
      foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $report] {
        lappend boxes [list [expr {round($x0 * $scale) - $margin}] [expr {round($y0 * $scale) - $margin}] \
          [expr {round($x1 * $scale) + $margin}] [expr {round($y1 * $scale) + $margin}]]
      }
      if {[llength $boxes] != $left} { error "eco_route: $left violations but [llength $boxes] marker boxes read from $drc_report" }
      set neighbours [eco_nets_in_boxes $boxes $again]
      puts "eco_route: [llength $neighbours] more nets have wires within [expr {$margin / double($scale)}] um of a marker and are routed again"
      set list [open [file rootname $drc_report]_nets.txt a]
      foreach net [concat $again $neighbours] {
        puts $list [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      close $list
      continue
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
      set list [open [file rootname $drc_report]_nets.txt a]
      puts $list [$net getName]
      close $list
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "eco_route: detailed routing did not finish in $attempts attempts"
}
