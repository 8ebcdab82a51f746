# FLOORPLAN AND SCAN TARGETS
# Holds a placed database to the floorplan and scan targets. Prints one line a
# check and 'N passed, N failed' last, and exits non-zero on any failure.
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set database $::env(FLOW_CHECK_DB)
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

if {[catch {
  read_db $database
  source [file join $project flow scripts setup.tcl]
  set block [ord::get_db_block]
  set unit [floorplan::dbu]
  lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1

  # UTILIZATION
  # Counted as check-targets counts it: macros and every standard cell but
  # fill, decap, well taps and end caps, over the core area.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ([$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]])} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / $unit / $unit / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  set utilization_target 46.0
  set utilization_band 3.0
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% (target %.0f%% within %.0f points)" $utilization $utilization_target $utilization_band]

  # MACROS: ORIENTATION, SLOT AND HALO
  set macros [floorplan::regfile_macros]
  result macro_count [expr {[llength $macros] == 16}] "[llength $macros] register-file macros"
  set wrong {}
  set no_halo {}
  set halo_needed [expr {round($floorplan::macro_halo * $unit)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend rows [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
  }
  foreach inst $macros {
    set core [floorplan::macro_core $inst]
    set copy [floorplan::macro_copy $inst]
    lassign [floorplan::macro_plan $core $copy] x y orient
    set box [$inst getBBox]
    set dx [expr {abs([$box xMin] / double($unit) - $x)}]
    if {[$inst getOrient] ne $orient || $dx > 0.2} {
      lappend wrong "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($unit)}] (plan $orient at $x)"
    }
    # The keep-out is the rows cut around each macro.
    set keep [expr {$halo_needed - 1}]
    set left [expr {[$box xMin] - $keep}]
    set bottom [expr {[$box yMin] - $keep}]
    set right [expr {[$box xMax] + $keep}]
    set top [expr {[$box yMax] + $keep}]
    foreach row $rows {
      if {[lindex $row 0] < $right && $left < [lindex $row 2] && [lindex $row 1] < $top && $bottom < [lindex $row 3]} {
        lappend no_halo [$inst getName]
        break
      }
    }
  }
  result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "north R180/MX, south MY/R0, in their slots"}]
  result macro_halo [expr {![llength $no_halo]}] [expr {[llength $no_halo] ? "rows within $floorplan::macro_halo um of $no_halo" : "rows cut $floorplan::macro_halo um around every macro"}]

  # CHANNEL BLOCKAGES
  lassign [floorplan::macro_row] row_bottom row_top
  lassign [floorplan::macro_size] macro_width
  lassign [floorplan::channel_width] channel
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
  }
  set open {}
  for {set core 0} {$core < 8} {incr core} {
    lassign [floorplan::macro_plan $core 0] left
    set middle_x [expr {round(($left + $macro_width + $channel / 2.0) * $unit)}]
    set middle_y [expr {round(($row_bottom + $row_top) / 2.0 * $unit)}]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $middle_x && $middle_x <= [$box xMax] && [$box yMin] <= $middle_y && $middle_y <= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} { lappend open "core $core" }
  }
  result channel_blockages [expr {![llength $open]}] [expr {[llength $open] ? "no soft blockage in the channel of [join $open {, }]" : "8 pin channels under soft blockages"}]

  # ECO SITES
  # The strip east of each pair keeps at least half of its sites free.
  set crowded {}
  set strip_boxes {}
  for {set core 0} {$core < 8} {incr core} {
    lassign [floorplan::pair_span $core] left right
    set x0 [expr {round(($right + $floorplan::macro_halo + 0.5) * $unit)}]
    set x1 [expr {$x0 + round($floorplan::eco_strip * $unit)}]
    lappend strip_boxes [list $core $x0 [expr {round($row_bottom * $unit)}] $x1 [expr {round($row_top * $unit)}]]
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach strip $strip_boxes {
      lassign $strip core x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} { dict incr used $core [expr {$dx * $dy}] }
    }
  }
  set fills {}
  foreach strip $strip_boxes {
    lassign $strip core x0 y0 x1 y1
    set fill [expr {[dict exists $used $core] ? 100.0 * [dict get $used $core] / (($x1 - $x0) * ($y1 - $y0)) : 0.0}]
    lappend fills [format %.0f%% $fill]
    if {$fill > 50.0} { lappend crowded "core $core" }
  }
  result eco_sites [expr {![llength $crowded]}] "strips beside the pairs filled $fills[expr {[llength $crowded] ? ", over half: $crowded" : ""}]"

  # PIN SIDES AND ORDER
  set die [$block getDieArea]
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      dict lappend sides unplaced [$bterm getName]
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - 1000} {
      set side north
      set position $x
    } elseif {$y <= [$die yMin] + 1000} {
      set side south
      set position $x
    } elseif {$x <= [$die xMin] + 1000} {
      set side west
      set position $y
    } else {
      set side east
      set position $y
    }
    dict lappend sides $side [list $position [$bterm getName]]
  }
  result pins_placed [expr {![dict exists $sides unplaced]}] \
    [expr {[dict exists $sides unplaced] ? "unplaced: [lrange [dict get $sides unplaced] 0 5]" : "every signal pin is placed"}]
  result pins_east [expr {![dict exists $sides east]}] \
    [expr {[dict exists $sides east] ? "on the east edge: [lrange [dict get $sides east] 0 5]" : "no pin on the east edge"}]

  set expected [dict create]
  set stream [open [file join $project flow pin_order.txt]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge group pin
    dict lappend expected $edge $pin
  }
  close $stream
  foreach edge {north south west} {
    set placed {}
    if {[dict exists $sides $edge]} {
      foreach item [lsort -integer -index 0 [dict get $sides $edge]] { lappend placed [lindex $item 1] }
    }
    set wanted [dict get $expected $edge]
    if {$placed eq $wanted} {
      result pins_$edge 1 "[llength $placed] pins in the written order"
    } else {
      set first 0
      while {[lindex $placed $first] eq [lindex $wanted $first]} { incr first }
      result pins_$edge 0 "[llength $placed] pins, [llength $wanted] expected; first difference at $first:\
        [lindex $placed $first] where [lindex $wanted $first] is written"
    }
  }

  # SCAN
  set plain {}
  set scan_flops 0
  set open_si 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
    } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $name]} {
      lappend plain [$inst getName]
    }
  }
  result scan_flops [expr {![llength $plain] && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] others[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
  # Repair may have put buffers on the scan nets, so each step follows buffers.
  proc next_in_chain {net chain} {
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return port }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend nets $output }
        }
      }
    }
    return ""
  }
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next [next_in_chain $net $chain]
      if {$next eq "port"} { set ended 1 }
      if {$next eq "" || $next eq "port"} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {!$ended || !$length} { lappend broken $chain }
  }
  set stitched [tcl::mathop::+ {*}$lengths]
  result scan_chains [expr {![llength $broken] && $stitched == $scan_flops && !$open_si}] \
    "16 chains of $lengths, $stitched of $scan_flops flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"

  # ROUTING LAYERS
  set top_allowed [[ord::get_db_tech] findLayer M7]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_allowed getRoutingLevel]} { lappend high [$bterm getName] }
      }
    }
  }
  set stream [open [file join $project flow config.mk]]
  set config [read $stream]
  close $stream
  set lowest ""
  set highest ""
  regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> lowest
  regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> highest
  result routing_layers [expr {![llength $high] && $lowest eq "M2" && $highest eq "M7"}] \
    "flow routes signals on $lowest to $highest, [llength $high] signal pins above M7"
} message]} {
  result run 0 "check could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
