# CLOCK TREE
# core_clk enters at the middle of the west edge and is carried by a placed
# trunk to the root at the centre of the four slots. From the root, a balanced
# tree of placed buffers feeds one tap a slot and one at the west end, each
# three buffers from the root. The tree builder then works below the taps
# only. Each slot's macro clock gates hang on an early buffer beside the tap,
# one leaf tree ahead of the registers, because the read path starts at the
# macro and the macro inputs need 50 ps of hold. fabric_clk gets a small tree
# of its own at the west end.
source [file join [file dirname [info script]] setup.tcl]

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set unit [floorplan::dbu]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set early_master [$db findMaster BUFx6f_ASAP7_75t_L]
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2.0}]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set unit [floorplan::dbu]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  global_connect
  return $output
}

# SINKS
# Each core_clk sink goes to its region: registers to the tap, clock gates of
# registers to a gate buffer beside the tap, and the macros' clock gates to an
# early buffer. A gate buffer feeds its gates one tree level ahead of the tap,
# because the gate and the tree below it add about as much delay as that level.
set clock_net [[$block findBTerm core_clk] getNet]
# Port buffering may have put a buffer behind the clock pin.
set loads [$clock_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set clock_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
# INPUT-PORT REGISTERS
# The input budgets count from the registers' mean clock arrival, so the 5%
# early and late derates on that latency open about a tenth of it between the
# budgets' reference and a register at the mean, which hold buffers on the
# input would otherwise make up. Registers that a data input reaches with
# under 35 ps of hold at the fast corner on ideal clocks go on an early tree of
# their own in each region, unless one of their own functional paths has under
# 45 ps of hold, which the advance would eat. Scan links are left out of that
# test, since the chains are ordered by clock leaf after the tree.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {clk|rst|^scan_|test_mode} [get_name $port]]} { lappend inputs $port }
}
estimate_parasitics -placement
set port_registers [dict create]
set kept 0
# A later search frees the path ends of an earlier one, so the endpoints are
# taken first.
set endpoints {}
foreach path [find_timing_paths -from $inputs -path_delay min -corner fast -slack_max 35 \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port]} { lappend endpoints $endpoint }
}
foreach endpoint $endpoints {
  set register [get_cells -of_objects $endpoint]
  set clock_pin {}
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
  }
  set early 1
  foreach onward [find_timing_paths -from $clock_pin -path_delay min \
      -corner fast -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property [get_property $onward endpoint] lib_pin_name] eq "SI"} continue
    if {[get_property $onward slack] < 45} { set early 0 }
    break
  }
  if {!$early} { incr kept; continue }
  dict set port_registers [sta::sta_to_db_inst $register] 1
}
puts "cts: [dict size $port_registers] input-port registers clocked early, $kept kept on the taps for their onward hold"

set sinks [dict create]
set port_sinks [dict create]
set gates [dict create]
set macro_gates [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($unit)}]
  set region west
  for {set slot 0} {$slot < $floorplan::slot_count} {incr slot} {
    if {$x >= [lindex [floorplan::slot_span $slot] 0]} { set region $slot }
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    if {[dict exists $port_registers $inst]} {
      dict lappend port_sinks $region $iterm
    } else {
      dict lappend sinks $region $iterm
    }
    continue
  }
  set feeds_macro 0
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set feeds_macro 1 }
    }
  }
  if {$feeds_macro} {
    dict lappend macro_gates $region $iterm
  } else {
    dict lappend gates $region $iterm
  }
}

# OFFSET LIST
# Sign-off leaves registers clocked apart out of its port-register window, so
# it gets exactly the registers moved here, as a fragment that the sign-off
# configurations include (make offsets-commit copies it into signoff/).
set moved {}
foreach region [dict keys $port_sinks] {
  foreach iterm [dict get $port_sinks $region] {
    lappend moved [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
set offsets [open $::env(RESULTS_DIR)/4_cts_offsets.toml w]
puts $offsets "# Generated by flow/scripts/cts.tcl (make cts) and copied by make offsets-commit."
puts $offsets "# The input-port registers that the clock tree step hangs on early port buffers."
puts $offsets "\[\[timing.offset\]\]"
puts $offsets "name = \["
foreach name [lsort $moved] { puts $offsets "  \"$name\"," }
puts $offsets "\]"
puts $offsets "reason = \"input-port registers are clocked early to cancel the derate spread that the input budgets' mean-arrival reference opens at hold\""
close $offsets
puts "cts: [llength $moved] registers listed as timing offsets"

# TRUNK
# One buffer in each gap between facing pairs, on the centre line.
set gaps {}
lassign [floorplan::pair_span 0] first_pair
lappend gaps [expr {($core_x0 + $first_pair) / 2.0}]
for {set slot 0} {$slot < $floorplan::slot_count} {incr slot} {
  lassign [floorplan::slot_span $slot] left right
  lappend gaps [expr {($left + $right) / 2.0}]
  if {$slot < $floorplan::slot_count - 1} { lappend gaps $right }
}
set root_x [expr {([lindex [floorplan::slot_span 0] 0] + [lindex [floorplan::slot_span 3] 1]) / 2.0}]
set net $clock_net
set index 0
foreach x $gaps {
  if {$x >= $root_x} break
  set net [clock_buffer clock_trunk_$index $trunk_master $x $middle $net]
  incr index
}
set root [clock_buffer clock_root $trunk_master $root_x $middle $net]

# BALANCED TREE
# Root to west and east nodes between slot pairs, then to the slot taps.
# The west end is reached over an equal number of buffers.
set west_node_x [lindex [floorplan::slot_span 0] 1]
set east_node_x [lindex [floorplan::slot_span 2] 1]
set west_node [clock_buffer clock_node_west $trunk_master $west_node_x $middle $root]
set east_node [clock_buffer clock_node_east $trunk_master $east_node_x $middle $root]
set west_branch [clock_buffer clock_branch_west $trunk_master $west_node_x [expr {$middle + 2.0}] $root]
set taps {}
set gate_nets {}
set port_nets {}
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
for {set slot 0} {$slot < $floorplan::slot_count} {incr slot} {
  lassign [floorplan::slot_span $slot] left right
  set x [expr {($left + $right) / 2.0}]
  set parent [expr {$slot < 2 ? $west_node : $east_node}]
  dict set taps $slot [clock_buffer clock_tap_$slot $trunk_master $x $middle $parent]
  if {[dict exists $port_sinks $slot]} {
    set net [clock_buffer clock_port_$slot $trunk_master [expr {$x + 4.0}] $middle $parent]
    move_sinks [dict get $port_sinks $slot] $net
    lappend port_nets $net
  }
  if {[dict exists $gates $slot]} {
    set net [clock_buffer clock_gates_$slot $trunk_master $x [expr {$middle - 2.0}] $parent]
    move_sinks [dict get $gates $slot] $net
    lappend gate_nets $net
  }
  if {[dict exists $macro_gates $slot]} {
    move_sinks [dict get $macro_gates $slot] [clock_buffer clock_macro_$slot $early_master $x [expr {$middle + 2.0}] $parent]
  }
}
dict set taps west [clock_buffer clock_tap_west $trunk_master [lindex $gaps 0] [expr {$middle - 2.0}] $west_branch]
if {[dict exists $port_sinks west]} {
  set net [clock_buffer clock_port_west $trunk_master [expr {[lindex $gaps 0] + 4.0}] [expr {$middle - 2.0}] $west_branch]
  move_sinks [dict get $port_sinks west] $net
  lappend port_nets $net
}
if {[dict exists $gates west]} {
  set net [clock_buffer clock_gates_west $trunk_master [lindex $gaps 0] [expr {$middle + 2.0}] $west_branch]
  move_sinks [dict get $gates west] $net
  lappend gate_nets $net
}

dict for {region tap} $taps {
  if {![dict exists $sinks $region]} continue
  move_sinks [dict get $sinks $region] $tap
  puts "cts: tap $region drives [llength [dict get $sinks $region]] registers"
}
dict for {region iterms} $port_sinks {
  puts "cts: port buffer $region drives [llength $iterms] input-port registers"
}
dict for {region iterms} $gates {
  puts "cts: gate buffer $region drives [llength $iterms] clock gates"
}
dict for {region iterms} $macro_gates {
  puts "cts: early buffer $region drives [llength $iterms] macro clock gates"
}

# TREE BUILDER
# It builds below the taps and gate buffers, the fabric clock and every gated
# net that drives more than one register. Listed nets only get a tree, so the
# gated nets are named too.
set nets [concat [dict values $taps] $port_nets]
lappend nets [[$block findBTerm fabric_clk] getNet]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 2} { lappend nets $gated }
}
set names {}
foreach net $nets { lappend names [$net getName] }
# Dummy loads are left out: on flow-09 they were 1,202 cells and 139 um2 of
# the 838 um2 that the flow added, and the taps are balanced by hand above.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 -sink_buffer_max_cap_derate 0.1 -repair_clock_nets -dont_use_dummy_load -clk_nets [join $names " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L]
puts "cts: tree builder on [llength $names] nets"
