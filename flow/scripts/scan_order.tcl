# SCAN CHAIN ORDER BY CLOCK LEAF
# A shift path between two clock leaves often needs a hold buffer at FF, so
# each chain is reordered by leaf once the tree is built.
set block [ord::get_db_block]

proc scan_order_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc scan_order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every SI pin or scan_out port that a net reaches through buffers and
# inverters, as {flop first_load inversions repeaters}. The flop is empty for
# the port, and first_load is the pin on the net itself that leads there.
proc scan_order_reach {net port} {
  set found {}
  set frontier {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend frontier [list $iterm $iterm 0 {}] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { lappend found [list "" "" 0 {}] }
  }
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item iterm first inversions repeaters
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list $inst $first $inversions $repeaters]
      continue
    }
    if {$pin ne "A" || ![scan_order_repeater $inst]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set next [$output getNet]
    if {[dict exists $seen [$next getName]]} continue
    dict set seen [$next getName] 1
    set inversions [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
    lappend repeaters $inst
    foreach bterm [$next getBTerms] {
      if {[$bterm getName] eq $port} { lappend found [list "" $first $inversions $repeaters] }
    }
    foreach load [$next getITerms] {
      if {![$load isOutputSignal]} { lappend frontier [list $load $first $inversions $repeaters] }
    }
  }
  return $found
}

# {flops entry_net exit_pin inversions link_repeaters} of one chain, where
# entry_net feeds the first SI and exit_pin is the load of the last QN net
# that leads to the scan_out port.
proc scan_order_trace {block chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$block findBTerm $port] eq "NULL"} {
    utl::error FLW 925 "scan chain $chain has no scan_in or scan_out port"
  }
  set net [$bterm getNet]
  set flops {}
  set members [dict create]
  set inversions 0
  set link_repeaters {}
  set entry ""
  while 1 {
    set found [scan_order_reach $net $port]
    if {[llength $found] != 1} {
      utl::error FLW 926 "scan chain $chain: net [$net getName] after [llength $flops] flops reaches [llength $found] SI pins or ports, not one"
    }
    lassign [lindex $found 0] flop first extra repeaters
    incr inversions $extra
    if {$flop eq ""} {
      if {$first eq ""} { utl::error FLW 926 "scan chain $chain: [$net getName] is the scan_out port net itself" }
      return [list $flops $entry $first $inversions $link_repeaters]
    }
    if {[dict exists $members [$flop getName]]} {
      utl::error FLW 926 "scan chain $chain loops at [$flop getName]"
    }
    if {$entry eq ""} {
      set entry [[$flop findITerm SI] getNet]
    } else {
      lappend link_repeaters {*}$repeaters
    }
    dict set members [$flop getName] 1
    lappend flops $flop
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { utl::error FLW 926 "scan chain $chain: [$flop getName] has no QN net" }
  }
}

# Flops in a serpentine over 5 um columns. The four ways through are tried,
# and the one that joins best from the point before to the point after is kept.
proc scan_order_serpentine {insts before after} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  foreach west_first {1 0} {
    foreach up_first {1 0} {
      set keyed {}
      foreach inst $insts {
        lassign [scan_order_centre $inst] x y
        set column [expr {int($x / $unit / 5.0)}]
        set rank [expr {$west_first ? $column : -$column}]
        set up [expr {($column % 2 == 0) == $up_first}]
        lappend keyed [list $rank [expr {$up ? $y : -$y}] $x $inst]
      }
      set ordered {}
      foreach item [lsort -integer -index 0 [lsort -real -index 2 [lsort -real -index 1 $keyed]]] {
        lappend ordered [lindex $item 3]
      }
      set cost [scan_order_distance $before [scan_order_centre [lindex $ordered 0]]]
      set cost [expr {$cost + [scan_order_distance [scan_order_centre [lindex $ordered end]] $after]}]
      for {set i 1} {$i < [llength $ordered]} {incr i} {
        set cost [expr {$cost + [scan_order_distance [scan_order_centre [lindex $ordered [expr {$i - 1}]]] \
          [scan_order_centre [lindex $ordered $i]]]}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $ordered
        set best_cost $cost
      }
    }
  }
  return $best
}

# Open path from start to end through every point: nearest neighbour, then
# 2-opt with both ends held.
proc scan_order_path {start points end} {
  set left [lsort -integer [dict keys $points]]
  set path {}
  set here $start
  while {[llength $left]} {
    set best ""
    foreach key $left {
      set distance [scan_order_distance $here [dict get $points $key]]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend path $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [dict get $points $best]
  }

  set count [llength $path]
  set coords [list $start]
  foreach key $path { lappend coords [dict get $points $key] }
  lappend coords $end
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $coords [expr {$i - 1}]]
        set b [lindex $coords $i]
        set c [lindex $coords $j]
        set d [lindex $coords [expr {$j + 1}]]
        set gain [expr {[scan_order_distance $a $b] + [scan_order_distance $c $d] \
          - [scan_order_distance $a $c] - [scan_order_distance $b $d]}]
        if {$gain > 1e-6} {
          set coords [lreplace $coords $i $j {*}[lreverse [lrange $coords $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

proc scan_order_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_order_figures {flops head tail} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set changes 0
  set wire [scan_order_distance $head [scan_order_centre [lindex $flops 0]]]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [lindex $flops [expr {$i - 1}]]
    set inst [lindex $flops $i]
    if {[scan_order_leaf $previous] ne [scan_order_leaf $inst]} { incr changes }
    set wire [expr {$wire + [scan_order_distance [scan_order_centre $previous] [scan_order_centre $inst]]}]
  }
  set wire [expr {$wire + [scan_order_distance [scan_order_centre [lindex $flops end]] $tail]}]
  return [list $changes [expr {$wire / $unit}]]
}

proc scan_order_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![scan_order_repeater $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# TRACE
set scan_chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lappend scan_chains [scan_order_trace $block $chain]
}
if {[llength $scan_chains] == 0} {
  utl::error FLW 925 "no scan_in ports in the block"
}

# A chain is one clock domain, so a flop's domain is its chain's. The last
# chain is the fabric_clk one.
set flop_chain [dict create]
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  foreach inst [lindex $scan_chains $chain 0] { dict set flop_chain [$inst getName] $chain }
}

# SYNCHRONIZER FIRST STAGES
# As at stitching, no chain may end on a synchronizer's first stage. The
# meta_q register of a synchronizer wrapper is matched by name because its
# reset hides the source flop.
proc scan_order_first_stage {inst flop_chain fabric_chain} {
  if {[string match *sync*meta_q* [$inst getName]]} { return 1 }
  set source [scan_order_source_flop [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $flop_chain [$source getName]]} { return 0 }
  set own [expr {[dict get $flop_chain [$inst getName]] == $fabric_chain}]
  set other [expr {[dict get $flop_chain [$source getName]] == $fabric_chain}]
  return [expr {$own != $other}]
}

# ORDER
set fabric_chain [expr {[llength $scan_chains] - 1}]
set new_orders {}
set rows {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  lassign [lindex $scan_chains $chain] flops entry exit inversions
  set bterms [$entry getBTerms]
  if {[llength $bterms]} {
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set head [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } else {
    set head ""
    foreach iterm [$entry getITerms] {
      if {[$iterm isOutputSignal]} { set head [scan_order_centre [$iterm getInst]] }
    }
    if {$head eq ""} { utl::error FLW 926 "scan chain $chain: [$entry getName] has no driver" }
  }
  set tail [scan_order_centre [$exit getInst]]

  set leaves [dict create]
  foreach inst $flops { dict lappend leaves [scan_order_leaf $inst] $inst }
  set leaf_names [dict keys $leaves]
  set centroids [dict create]
  for {set i 0} {$i < [llength $leaf_names]} {incr i} {
    set x 0.0
    set y 0.0
    set members [dict get $leaves [lindex $leaf_names $i]]
    foreach inst $members {
      lassign [scan_order_centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    dict set centroids $i [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  set ordered {}
  set here $head
  set path [scan_order_path $head $centroids $tail]
  for {set k 0} {$k < [llength $path]} {incr k} {
    set next [expr {$k + 1 < [llength $path] ? [dict get $centroids [lindex $path [expr {$k + 1}]]] : $tail}]
    set group [scan_order_serpentine [dict get $leaves [lindex $leaf_names [lindex $path $k]]] $here $next]
    lappend ordered {*}$group
    set here [scan_order_centre [lindex $group end]]
  }

  # A first stage at the end is passed over for the nearest flop before it
  # that is not one.
  set last [expr {[llength $ordered] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![scan_order_first_stage [lindex $ordered $i] $flop_chain $fabric_chain]} break
  }
  if {$i < 0} { utl::error FLW 927 "scan chain $chain holds only synchronizer first stages" }
  if {$i < $last} {
    set moved [lindex $ordered $i]
    set ordered [lreplace $ordered $i $i]
    lappend ordered $moved
  }

  # The chain keeps its last flop, whose QN net can reach scan_out through a
  # buffer that also drives logic. Moving that buffer's input to another flop
  # changed the function (flow-16: wire10638 on u_slice_1.u_read_0.full_p2,
  # six registers and ahb_hrdata[4] in sign-off's equivalence check).
  set old_last [lindex $flops end]
  if {[lindex $ordered end] ne $old_last} {
    set i [lsearch -exact $ordered $old_last]
    set ordered [concat [lreplace $ordered $i $i] [list $old_last]]
  }

  set old_names [lsort [lmap inst $flops { $inst getName }]]
  set new_names [lsort [lmap inst $ordered { $inst getName }]]
  if {$old_names ne $new_names} {
    utl::error FLW 927 "scan chain $chain would change its flops ([llength $flops] before, [llength $ordered] after)"
  }
  lappend new_orders $ordered
  lappend rows [list $chain [llength $flops] [dict size $leaves] \
    {*}[scan_order_figures $flops $head $tail] {*}[scan_order_figures $ordered $head $tail]]
}

# Every pin but the chains' SI pins and the link buffers' pins must keep its
# net through the restitch.
set scan_pins [dict create]
foreach chain_entry $scan_chains {
  lassign $chain_entry flops entry exit inversions link_repeaters
  foreach inst $flops { dict set scan_pins "[$inst getName]/SI" 1 }
  foreach inst $link_repeaters {
    foreach iterm [$inst getITerms] { dict set scan_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1 }
  }
}
set pin_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $scan_pins $pin] || [$iterm getNet] eq "NULL"} continue
    dict set pin_nets $pin [[$iterm getNet] getName]
  }
}

# RESTITCH
# Every SI is joined straight to the QN net before it, as at stitching. Link
# buffers left without a load are removed, and those that also feed logic stay.
set removed 0
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  lassign [lindex $scan_chains $chain] flops entry exit inversions link_repeaters
  set ordered [lindex $new_orders $chain]
  foreach inst $ordered { [$inst findITerm SI] disconnect }
  set net $entry
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit disconnect
  $exit connect $net

  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $link_repeaters {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} { incr loads }
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
      incr removed
      set changed 1
    }
    set link_repeaters $kept
  }
}

# CHECK
# The new chains must trace from port to port with the new order, and the
# length, so the inversion parity that the test program expects, is unchanged.
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  lassign [scan_order_trace $block $chain] flops entry exit inversions
  set ordered [lindex $new_orders $chain]
  if {[lmap inst $flops { $inst getName }] ne [lmap inst $ordered { $inst getName }]} {
    utl::error FLW 928 "scan chain $chain does not trace in its new order"
  }
  if {$inversions % 2 != [lindex $scan_chains $chain 3] % 2} {
    utl::error FLW 928 "scan chain $chain changed its inversion parity"
  }
}

set moved_pins 0
dict for {pin name} $pin_nets {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]}]
  if {$net eq "NULL" || [$net getName] ne $name} {
    puts "scan-order: $pin left [string map {\\ {}} $name]"
    incr moved_pins
  }
}
if {$moved_pins} { utl::error FLW 929 "scan order moved $moved_pins pins that are not scan inputs" }

# REPORT
set totals {0 0 0 0 0 0}
foreach row $rows {
  lassign $row chain length leaves changes_before wire_before changes_after wire_after
  puts [format "scan-order: chain %2d  %4d flops  %3d leaves  leaf changes %4d -> %4d  SI wire %7.1f -> %7.1f um" \
    $chain $length $leaves $changes_before $changes_after $wire_before $wire_after]
  set totals [lmap total $totals value [lrange $row 1 end] { expr {$total + $value} }]
}
lassign $totals length leaves changes_before wire_before changes_after wire_after
puts [format "scan-order: total     %5d flops  %4d leaves  leaf changes %4d -> %4d  SI wire %7.1f -> %7.1f um" \
  $length $leaves $changes_before $changes_after $wire_before $wire_after]
puts "scan-order: $removed link buffers without a load removed"
