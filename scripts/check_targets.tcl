set database $::env(CHECK_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set period 1066.7                          ;# core_clk, ps
set spread_limit [expr {0.05 * $period}]   ;# registers on port paths, around their mean arrival
set slvt_limit 28.0                        ;# percent of standard cells
set utilization_target 46.0
set utilization_band 3.0                   ;# percentage points either side
set top_signal_layer 7                     ;# M7

# PORT REGISTER ARRIVALS AT ONE CORNER
# Run in a session of its own for each corner, so that the arrivals of one
# corner are never mixed with the libraries of another.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set process [dict get {slow SS fast FF} $corner]
  read_db $database
  foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${process}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  # Arrivals are compared without OCV derates, which would only scale them.
  unset_timing_derate

  # Routed wires are extracted. A placed database gets the platform's estimate.
  if {$::env(CHECK_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  } else {
    source [file join [file dirname [info script]] .. flow scripts rc.tcl]
    estimate_parasitics -placement
  }

  # Port registers: flops that an input reaches, or that reach an output,
  # through combinational logic alone. Clocks and scan_en are not port paths.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} { lappend inputs $port }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set inst [$pin instance]
    if {[get_property $pin lib_pin_name] eq "D" && [string match {SDF*} [get_property $inst ref_name]]} {
      dict set registers [get_full_name $inst] in
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set inst [$pin instance]
    if {[string match {SDF*} [get_property $inst ref_name]]} {
      set name [get_full_name $inst]
      dict set registers $name [expr {[dict exists $registers $name] ? "in, out" : "out"}]
    }
  }

  set list [open $::env(CHECK_OUT)/port_registers_$corner.txt w]
  set arrivals {}
  foreach name [lsort [dict keys $registers]] {
    set clock_pin [get_pins $name/CLK]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {"core_clk" ni $clocks} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    lappend arrivals [list $name $arrival]
    puts $list [format "%-60s %-7s %7.1f" $name [dict get $registers $name] $arrival]
  }
  close $list

  if {[llength $arrivals] == 0} {
    puts "spread $corner none"
    exit
  }
  set sum 0.0
  foreach item $arrivals { set sum [expr {$sum + [lindex $item 1]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] earliest_name earliest
  lassign [lindex $sorted end] latest_name latest
  puts [format "spread %s %d %.1f %.1f %.1f %s %s" $corner [llength $arrivals] $mean $earliest $latest \
    $earliest_name $latest_name]
  exit
}

# RESULTS
set passed 0
set failed 0

proc judge {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
}

read_db $database
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check-targets: $database"

# THRESHOLD VOLTAGE SHARES
# Standard cells are every CORE cell but fill, decap and well taps. The flavour
# is the master's suffix (_L, _R or _SL).
array set count {L 0 R 0 SL 0 other 0}
set cell_area 0.0
set macro_area 0.0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
    lappend others $name
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
if {$cells == 0} {
  judge 0 "the database holds no standard cells"
} else {
  set slvt [expr {100.0 * $count(SL) / $cells}]
  set lvt [expr {100.0 * $count(L) / $cells}]
  puts [format "      %d standard cells: LVT %d, RVT %d, SLVT %d" $cells $count(L) $count(R) $count(SL)]
  judge [expr {$slvt <= $slvt_limit}] [format "SLVT share %.1f%% (at most %.0f%%)" $slvt $slvt_limit]
  puts [format "      LVT share %.1f%% (no limit)" $lvt]
  judge [expr {$count(other) == 0}] "standard cells of no known flavour: $count(other) [join [lrange [lsort -unique $others] 0 4] {, }]"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($unit * $unit)}]
if {$core_area <= 0} {
  judge 0 "no core area, so utilization cannot be measured (a floorplan or later database is needed)"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "      %.0f um2 of standard cells and %.0f um2 of macros in %.0f um2 of core" \
    $cell_area $macro_area $core_area]
  judge [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "utilization %.1f%% (%.0f%% within %.0f points)" $utilization $utilization_target $utilization_band]
}

# SIGNAL ROUTING LAYERS
set wired 0
set connected 0
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr connected }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
      lappend high "[$net getName] ([$layer getName])"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high "pin [$bterm getName] ([$layer getName])"
      }
    }
  }
}
if {$wired > 0} {
  judge [expr {[llength $high] == 0}] "signal nets or pins above M$top_signal_layer: [llength $high] [join [lrange $high 0 4] {, }]"
} else {
  puts "      signal layers not judged: the database is not routed"
}

# CLOCK TREE
# A tree exists once core_clk reaches its sinks through more than one buffer
# or inverter. Clock gates are not followed.
set clock_buffers 0
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      incr clock_buffers
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
}
set tree [expr {$clock_buffers > 1}]

# Wires are extracted only when every connected net is routed. A partly
# routed database gets the placement estimate instead.
set routed [expr {$wired >= $connected}]
if {$wired > 0 && !$routed} {
  puts "      $wired of $connected signal nets routed, so clock arrivals use the placement estimate"
}

if {!$tree} {
  puts "      port register clock spread not judged: no clock tree yet"
} else {
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_ROUTED) $routed
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 2 [info script] \
                  > $::env(CHECK_OUT)/spread_$corner.log 2>@1} message]} {
      judge 0 "port register arrivals at the $corner corner could not be found, see $::env(CHECK_OUT)/spread_$corner.log"
      continue
    }
    set log [open $::env(CHECK_OUT)/spread_$corner.log]
    set text [read $log]
    close $log
    if {[regexp -line {^spread \S+ none$} $text]} {
      judge 0 "no core_clk port registers found at the $corner corner"
    } elseif {[regexp -line {^spread \S+ (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text -> number mean earliest latest early_name late_name]} {
      set deviation [expr {max($mean - $earliest, $latest - $mean)}]
      puts [format "      %s: %d core_clk port registers, insertion delay mean %.1f ps, %.1f to %.1f ps" \
        $corner $number $mean $earliest $latest]
      puts "      earliest $early_name, latest $late_name, all in $::env(CHECK_OUT)/port_registers_$corner.txt"
      judge [expr {$deviation <= $spread_limit}] \
        [format "%s: port register arrival within %.1f ps of the mean (at most %.1f)" $corner $deviation $spread_limit]
    } else {
      judge 0 "no arrival summary in $::env(CHECK_OUT)/spread_$corner.log"
    }
  }
  unset ::env(CHECK_CORNER)
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
