# CI CHECKS ON THE PLACED DATABASE
# Fails on an unconstrained endpoint, an illegal macro or an unconnected
# supply. The log of this session is searched for constraints that match
# nothing. FLOW_CHECK_MODE names the SDC (func or shift).
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set mode $::env(FLOW_CHECK_MODE)
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc on_track {points low high} {
  foreach point $points {
    if {$point >= $low && $point <= $high} { return 1 }
    if {$point > $high} { return 0 }
  }
  return 0
}

if {[catch {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(FLOW_CHECK_DB)
  # Sign-off reads the SDC without the flow's free scan enable.
  unset -nocomplain ::env(ACKEE_FLOW_SCAN_EN_FREE)
  read_sdc [file join $project flow constraints $mode.sdc]
  if {$mode eq "shift"} {
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
    # gated registers would show as unconstrained although sign-off times them.
    # Here the flops' SE pins are held at 1 in place of the port, and the port
    # gets an input delay, so the gates pass the clock.
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers] -filter "name == SE"]
    set_input_delay -clock core_clk 0 [get_ports scan_en]
  }
  source $project/flow/scripts/rc.tcl
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]

  # CONSTRAINED ENDPOINTS
  set report [file join $::env(REPORTS_DIR) check_setup_$mode.rpt]
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  result check_setup_$mode [expr {![llength [lsearch -all -inline -regexp $lines {\S}]]}] \
    "[llength [lsearch -all -inline -regexp $lines {\S}]] lines in $report"

  if {$mode eq "func"} {
    # MACROS
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set problems {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
      }
      lassign [$inst getLocation] x y
      if {$x % $grid || $y % $grid} { lappend problems "[$inst getName] off the manufacturing grid" }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
      set a [[lindex $macros $i] getBBox]
      for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
          lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
      }
    }
    # Every signal pin of a macro on a track of its layer.
    set off_track 0
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set grid_points [$tracks getGridY]
          set low [$box yMin]
          set high [$box yMax]
        } else {
          set grid_points [$tracks getGridX]
          set low [$box xMin]
          set high [$box xMax]
        }
        # The layer above reaches the pin from its own tracks.
        set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        set above_tracks [$block findTrackGrid $above]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set above_points [$above_tracks getGridX]
          set above_low [$box xMin]
          set above_high [$box xMax]
        } else {
          set above_points [$above_tracks getGridY]
          set above_low [$box yMin]
          set above_high [$box yMax]
        }
        if {![on_track $grid_points $low $high] || ![on_track $above_points $above_low $above_high]} { incr off_track }
      }
    }
    if {$off_track} { lappend problems "$off_track macro pin shapes off their layer's tracks" }
    result macros [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 7] "; "] : "[llength $macros] macros inside the core, fixed, on grid and track, no overlap"}]

    # SUPPLIES
    set open {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result supply_pins [expr {![llength $open]}] \
      "[llength $open] supply pins unconnected[expr {[llength $open] ? ": [lrange $open 0 5]" : ""}]"
    # Before legalization the cells are off their rails, so a globally placed
    # database is checked for the grid and the fixed instances only.
    set mode_args {}
    if {[info exists ::env(FLOW_CHECK_GLOBAL)]} { set mode_args -floorplanning }
    foreach net {VDD VSS} {
      set error [catch {check_power_grid -net $net {*}$mode_args -error_file [file join $::env(REPORTS_DIR) power_grid_$net.rpt]} message]
      result power_grid_$net [expr {!$error}] [expr {$error ? $message : "every node reaches the $net pins"}]
    }
  }
} message]} {
  result run 0 "check could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
