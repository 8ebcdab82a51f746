# HOLD BY FLAVOUR SWAP ON A ROUTED DATABASE
# A late change judges hold before its route, on the base's extraction, and
# its new sinks' leaf wires and rerouted nets are not in it: ECO 1 on flow-17
# ended at +7.8 ps at FF on its own wb_hold D pin, with its cap of 300 added
# cells spent. The RVT, LVT and SLVT cells of the kit share their layout, so a
# cell on a short hold path is moved to a slower flavour with no new cell and
# no new wire. The paths are timed on sign-off's extraction of the routed
# database; the GDS is written again from the result.
#
# ACKEE_SWAP_SPEF names the extraction, ACKEE_SWAP_RESULTS the folder of the
# fill database to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

source $::env(PROJECT_DIR)/flow/scripts/rc.tcl
read_spef -corner slow $::env(ACKEE_SWAP_SPEF)/SS.spef
read_spef -corner fast $::env(ACKEE_SWAP_SPEF)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]

# TARGETS
# The base's own margin on the routed database, and the late changes' setup
# guard.
set target 12.0
set guard 25.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_master {name} {
  global slower
  foreach {from to} $slower {
    if {[string match *$from $name]} {
      set next [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $next] ne "NULL"} { return $next }
      return ""
    }
  }
  return ""
}

# Clock buffers and gates are the tree's and stay as they are.
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] in {CLK GCLK}} { return 1 }
    }
  }
  return 0
}

proc pin_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# Worst setup at SS through the cell, and into it when it is a register.
# Each search frees the paths of the one before, so every slack is read at
# once.
proc setup_through {inst} {
  set cell [get_cells [$inst getName]]
  set slacks {}
  foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max -corner slow] {
    lappend slacks [get_property $path slack]
  }
  foreach pin {D SI} {
    if {[$inst findITerm $pin] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    foreach path [find_timing_paths -to [get_pins -of_objects $cell -filter "name == $pin"] -path_delay max -corner slow] {
      lappend slacks [get_property $path slack]
    }
  }
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

set block [ord::get_db_block]
set swapped {}
set left {}
# Paths are found again for each endpoint, since a swap invalidates them.
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
  lappend short [get_full_name [get_property $path endpoint]]
}
puts "hold_swap: [llength $short] endpoints under $target ps at FF"
foreach name $short {
  set endpoint [get_pins $name]
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
  set before [get_property $path slack]

  # Data-path cells from the endpoint back to the launching register
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $inst in $cells || [clock_cell $inst]} continue
    lappend cells $inst
  }

  set hold $before
  foreach inst $cells {
    if {$hold >= $target} break
    while {$hold < $target} {
      set old [[$inst getMaster] getName]
      set new [slower_master $old]
      if {$new eq ""} break
      $inst swapMaster [[ord::get_db] findMaster $new]
      set setup [setup_through $inst]
      if {$setup ne "" && $setup < $guard} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        break
      }
      lappend swapped [list [$inst getName] $old $new]
      set hold [pin_slack $endpoint min fast]
    }
  }
  puts [format "hold_swap: %-56s %5.1f ps -> %5.1f ps" $name $before $hold]
  if {$hold < $target} { lappend left $name }
}
puts "hold_swap: [llength $swapped] swaps, [llength $left] endpoints left under $target ps"
foreach item $swapped { puts "hold_swap: [join $item { }]" }

report_worst_slack -min
report_worst_slack -max
file mkdir $::env(ACKEE_SWAP_RESULTS)
write_db $::env(ACKEE_SWAP_RESULTS)/6_1_fill.odb
