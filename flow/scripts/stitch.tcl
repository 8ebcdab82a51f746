# SCAN STITCHING
# 16 chains, scan_in[i] -> chain i -> scan_out[i]. Chains 0 to 14 hold the
# core_clk flops, grouped by region (west end, then slots 0 to 3) with chains
# shared out by flop count. Chain 15 holds the fabric_clk flops. Each region is
# ordered by clock net, then in a serpentine over 5 um wide columns. SDFH has only QN, so every
# flop inverts the shifted data: a chain of odd length inverts it end to end.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set unit [floorplan::dbu]

# Clock port behind a pin, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Flop that drives a net, looking through buffers and inverters.
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain [dict create]
foreach inst $flops {
  dict set domain $inst [scan_clock_root [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its D from a flop of the other domain, or is
# the meta_q register of a synchronizer wrapper (its reset hides the source).
set first_stage [dict create]
foreach inst $flops {
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set first_stage $inst 1
  }
  if {[string match *sync*meta_q* [$inst getName]]} {
    dict set first_stage $inst 1
  }
}

# GROUPS
set groups [dict create]
foreach inst $flops {
  set clock [dict get $domain $inst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($unit)}]
  if {$clock eq "fabric_clk"} {
    dict lappend groups fabric $inst
  } elseif {$clock eq "core_clk"} {
    lassign [floorplan::slot_span 0] west_limit
    set region west
    for {set slot 0} {$slot < $floorplan::slot_count} {incr slot} {
      if {$x >= [lindex [floorplan::slot_span $slot] 0]} { set region slot$slot }
    }
    dict lappend groups $region $inst
  } else {
    utl::error FLW 921 "[$inst getName] is clocked from '$clock', not from core_clk or fabric_clk"
  }
}

# Chains 0 to 14 shared out by flop count, at least one a region.
set regions {}
foreach region {west slot0 slot1 slot2 slot3} {
  if {[dict exists $groups $region]} { lappend regions $region }
}
set core_total 0
foreach region $regions { incr core_total [llength [dict get $groups $region]] }
set share [dict create]
set given 0
foreach region $regions {
  set count [expr {max(1, int(15.0 * [llength [dict get $groups $region]] / $core_total))}]
  dict set share $region $count
  incr given $count
}
while {$given < 15} {
  set best ""
  foreach region $regions {
    set load [expr {double([llength [dict get $groups $region]]) / [dict get $share $region]}]
    if {$best eq "" || $load > $best_load} { set best $region; set best_load $load }
  }
  dict incr share $best
  incr given
}

proc scan_serpentine {insts} {
  set unit [floorplan::dbu]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / double($unit) / 5.0)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# Within a region, flops behind the same clock net (a gated net or the ungated
# clock) follow each other, so that most shift paths start and end on one
# branch of the tree and need no hold buffer. Clock nets come west to east.
proc scan_order {insts} {
  set unit [floorplan::dbu]
  set by_clock [dict create]
  foreach inst $insts {
    dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $by_clock {
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [lindex [$inst getLocation] 0]}] }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[scan_serpentine [lindex $item 1]]
  }
  return $ordered
}

set chains {}
foreach region $regions {
  set ordered [scan_order [dict get $groups $region]]
  set count [dict get $share $region]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [lrange $ordered [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
  }
}
lappend chains [scan_order [dict get $groups fabric]]

# STITCH
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 922 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  # No chain may end on a synchronizer's first stage.
  set last [expr {[llength $members] - 1}]
  if {[dict exists $first_stage [lindex $members $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stage [lindex $members $i]]} break
    }
    set swap [lindex $members $i]
    lset members $i [lindex $members $last]
    lset members $last $swap
  }
  set net [scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_output_net $block $inst]
  }
  # The port may already have a buffer from port buffering, fed by a tie cell.
  # The chain then enters that buffer and the tie cell goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set entry ""
  set port_net [$port getNet]
  while {$port_net ne "NULL"} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set entry [[$driver getInst] findITerm A]
    set port_net [$entry getNet]
  }
  if {$entry eq ""} {
    # Without a port buffer the chain gets its own, since every switching port
    # must be driven through a buffer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_out_buffered_$chain]
    $port disconnect
    $port connect $buffered
    [$buffer findITerm Y] connect $buffered
    [$buffer findITerm A] connect $net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    lassign [floorplan::core_box] core_x0
    $buffer setLocation [expr {round(($core_x0 + 1.0) * $unit)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $entry disconnect
    $entry connect $net
  }
  if {$port_net ne "NULL" && $port_net ne $net && [llength [$port_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$port_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $port_net
    }
  }
  lappend lengths [llength $members]
}
puts "scan: [llength $chains] chains, regions [dict get $share], lengths $lengths"
puts "scan: [dict size $first_stage] synchronizer first stages kept off chain ends"
