# CORE RESET DISTRIBUTION
# core_rst_n arrives 400 ps after the clock edge at the west pin and must reach
# the synchronous-reset gates of every slot before the next edge. Synthesis
# gives it a buffer tree that knows no placement, and timing repair then
# rebuilt it as it found it, with the port's hold delay in front of every sink
# (release 1.0's worst setup path). This script, run after global placement
# and before any repair, replaces that tree with a designed one:
#
#   pin -> trunk buffer T0 at the pin -> trunk buffer Ts at slot s's sink
#   centroid (x), on the trunk's line -> branch buffer Bs at the slot's sink
#   centroid -> leaf buffers at the centroids of clusters of at most
#   ACKEE_RESET_LEAF sinks -> the reset gates.
#
# The west end counts as slot -1. The trunk nets (port to T0, T to T, T to B)
# are marked dont-touch, so that neither repair puts a buffer or a hold delay
# on them; hold delay for sinks whose clock comes late goes on their branch or
# leaf nets. The sinks are found by walking the reset net through buffers, so
# no instance name is written here. The budget of the trunk is derived in the
# specification (Reset distribution).
source [file join [file dirname [info script]] setup.tcl]

namespace eval reset_tree {
  variable port core_rst_n
  variable trunk_master BUFx12f_ASAP7_75t_L
  variable branch_master BUFx12f_ASAP7_75t_L
  variable leaf_master BUFx4f_ASAP7_75t_L
  variable inverted_leaf_master INVx4_ASAP7_75t_L
  variable leaf_size [expr {[info exists ::env(ACKEE_RESET_LEAF)] ? $::env(ACKEE_RESET_LEAF) : 16}]
}

# Sinks behind a net, through buffers and inverters, each with its polarity
# (1 behind an odd number of inverters). The cells passed are returned too.
proc reset_tree::walk {net polarity sinks_var cells_var} {
  upvar $sinks_var sinks $cells_var cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend cells $inst
      set next [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] $next sinks cells }
      }
    } else {
      lappend sinks [list $iterm $polarity]
    }
  }
}

proc reset_tree::center {inst} {
  set box [$inst getBBox]
  set unit [floorplan::dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc reset_tree::centroid {sinks} {
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $sinks]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Region of a sink: -1 for the west end, else its slot.
proc reset_tree::slot_of {x} {
  lassign [floorplan::core_box] x0
  if {$x < $x0 + $floorplan::west_end} { return -1 }
  for {set slot 0} {$slot < $floorplan::slot_count} {incr slot} {
    lassign [floorplan::slot_span $slot] left right
    if {$x < $right} { return $slot }
  }
  return [expr {$floorplan::slot_count - 1}]
}

# Split sinks by recursive bisection along the longer side of their box.
proc reset_tree::clusters {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set points {}
  foreach iterm $sinks { lappend points [concat [center [$iterm getInst]] [list $iterm]] }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 2}]
  set high [lmap p [lrange $sorted $half end] {lindex $p 2}]
  return [concat [clusters $low $size] [clusters $high $size]]
}

# A point moved out of the macro row to the nearer band, and into the core.
proc reset_tree::legal_point {x y} {
  lassign [floorplan::core_box] x0 y0 x1 y1
  lassign [floorplan::macro_row] row0 row1
  set gap [expr {$floorplan::macro_halo + [floorplan::row_height]}]
  if {$y > $row0 - $gap && $y < $row1 + $gap} {
    set y [expr {($y - $row0 < $row1 - $y) ? $row0 - $gap : $row1 + $gap}]
  }
  set x [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
  set y [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]
  return [list $x $y]
}

proc reset_tree::make_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "reset_tree: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set unit [floorplan::dbu]
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $unit) * $unit)}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $unit) * $unit)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net named like its driver breaks the written netlist, because Verilog
# keeps nets and instances in one name space, so sign-off then finds the net
# without parasitics.
proc reset_tree::make_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_out]
}

proc reset_tree::drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc reset_tree::load {inst net} {
  [$inst findITerm A] connect $net
}

proc reset_tree::build {} {
  variable port
  variable trunk_master
  variable branch_master
  variable leaf_master
  variable inverted_leaf_master
  variable leaf_size
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # SINKS
  set found {}
  set buffers {}
  walk $port_net 0 found buffers
  if {![llength $found]} { error "reset_tree: $port reaches no sink" }
  set sinks {}
  set inverted {}
  foreach sink $found {
    lassign $sink iterm polarity
    lappend sinks $iterm
    if {$polarity} { dict set inverted $iterm 1 }
  }
  puts "reset_tree: $port reaches [llength $sinks] sinks, [dict size $inverted] of them inverted, through [llength $buffers] buffers and inverters"

  # The old tree goes: each sink is disconnected, then the buffers and the
  # nets that they drove.
  set old_nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    }
  }
  foreach net [concat [list $port_net] $old_nets] { $net setDoNotTouch 0 }
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach net $old_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }

  # GROUPS: the west end and each slot, with their cores' halves counted.
  set groups [dict create]
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    dict lappend groups [slot_of $x] $iterm
  }
  lassign [floorplan::macro_row] row0 row1
  foreach slot [lsort -integer [dict keys $groups]] {
    set north 0
    set south 0
    set west_half 0
    foreach iterm [dict get $groups $slot] {
      lassign [center [$iterm getInst]] x y
      if {$y >= ($row0 + $row1) / 2.0} { incr north } else { incr south }
      if {$slot >= 0} {
        lassign [floorplan::slot_span $slot] left right
        if {$x < ($left + $right) / 2.0} { incr west_half }
      }
    }
    set n [llength [dict get $groups $slot]]
    if {$slot < 0} {
      puts "reset_tree: west end: $n sinks ($north north, $south south)"
    } else {
      puts [format "reset_tree: slot %d: %d sinks, %d in core %d's half and %d in core %d's, %d north and %d south" \
        $slot $n $west_half $slot [expr {$n - $west_half}] [expr {$slot + $floorplan::slot_count}] $north $south]
    }
  }

  # TRUNK: along the pin's row line, one buffer at the pin and one at each
  # region's centroid x, in order from west to east.
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set unit [floorplan::dbu]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
  set t0 [make_buffer rst_trunk_pin $trunk_master [expr {$pin_x + 1.0}] $pin_y]
  load $t0 $port_net
  set trunk_net [make_net rst_trunk_pin]
  drive $t0 $trunk_net
  set trunk_nets [list $port_net $trunk_net]
  set trunk_y [lindex [legal_point $pin_x $pin_y] 1]
  set leaves 0
  # Each trunk buffer drives the next one and its region's branch buffer.
  foreach slot [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $slot]
    lassign [centroid $members] cx cy
    set tag [expr {$slot < 0 ? "west" : "slot$slot"}]
    set trunk [make_buffer rst_trunk_$tag $trunk_master $cx $trunk_y]
    load $trunk $trunk_net
    set trunk_net [make_net rst_trunk_$tag]
    drive $trunk $trunk_net
    lappend trunk_nets $trunk_net
    set branch [make_buffer rst_branch_$tag $branch_master $cx $cy]
    load $branch $trunk_net
    set branch_net [make_net rst_branch_$tag]
    drive $branch $branch_net
    # Sinks behind an inverter of the old tree get inverting leaves.
    set index 0
    foreach polarity {0 1} {
      set group {}
      foreach iterm $members {
        if {[dict exists $inverted $iterm] == $polarity} { lappend group $iterm }
      }
      if {![llength $group]} continue
      set master [expr {$polarity ? $inverted_leaf_master : $leaf_master}]
      foreach cluster [clusters $group $leaf_size] {
        lassign [centroid $cluster] lx ly
        set name rst_leaf_${tag}_$index[expr {$polarity ? "_n" : ""}]
        set leaf [make_buffer $name $master $lx $ly]
        load $leaf $branch_net
        set net [make_net $name]
        drive $leaf $net
        foreach iterm $cluster { $iterm connect $net }
        incr index
        incr leaves
      }
    }
    puts [format "reset_tree: %s: trunk buffer at x %.1f, branch at (%.1f, %.1f), %d leaf buffers" \
      $tag $cx $cx $cy $index]
  }
  foreach net $trunk_nets { $net setDoNotTouch 1 }
  puts "reset_tree: [expr {[dict size $groups] + 1}] trunk buffers, [dict size $groups] branch buffers and $leaves leaf buffers; [llength $trunk_nets] trunk nets kept from repair"
}

reset_tree::build
