# PIN PLACEMENT
# The order is written in flow/pin_order.txt. North and south groups are
# centred on their core's pair of copies. The west edge has core_clk at its
# middle, the pins before it below and the rest above.
source [file join [file dirname [info script]] setup.tcl]

set order_file [file join $::env(PROJECT_DIR) flow pin_order.txt]
set edges [dict create]
set stream [open $order_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge group pin
  dict lappend edges $edge [list $group $pin]
}
close $stream

set die [[ord::get_db_block] getDieArea]
set unit [floorplan::dbu]
set die_top [expr {[$die yMax] / double($unit)}]
set die_bottom [expr {[$die yMin] / double($unit)}]
set die_left [expr {[$die xMin] / double($unit)}]
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1

# NORTH AND SOUTH
# Four M5 tracks between pins.
set step [expr {4 * [floorplan::pitch M5]}]
foreach edge {north south} {
  set groups [dict create]
  foreach entry [dict get $edges $edge] {
    lassign $entry group pin
    regexp {^core([0-9]+)_} $group -> core
    dict lappend groups $core $pin
  }
  set y [expr {$edge eq "north" ? $die_top : $die_bottom}]
  dict for {core pins} $groups {
    lassign [floorplan::pair_span $core] left right
    set x [expr {($left + $right) / 2.0 - ([llength $pins] - 1) * $step / 2.0}]
    foreach pin $pins {
      place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
      set x [expr {$x + $step}]
    }
  }
}

# WEST
# Pins alternate between M4 and M6.
set pins {}
foreach entry [dict get $edges west] { lappend pins [lindex $entry 1] }
set clock_index [lsearch -exact $pins core_clk]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set below [lrange $pins 0 [expr {$clock_index - 1}]]
set above [lrange $pins [expr {$clock_index + 1}] end]
set low [expr {$core_y0 + 1.0}]
set high [expr {$core_y1 - 1.0}]
set index 0
set place_west {{pin y} {
  upvar index index die_left die_left
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set size [expr {$index % 2 ? {0.192 0.032} : {0.192 0.024}}]
  place_pin -pin_name $pin -layer $layer -location [list $die_left $y] -pin_size $size -force_to_die_boundary
  incr index
}}
set spacing [expr {($middle - 0.5 - $low) / max([llength $below] - 1, 1)}]
for {set i 0} {$i < [llength $below]} {incr i} {
  apply $place_west [lindex $below $i] [expr {$low + $i * $spacing}]
}
apply $place_west core_clk $middle
set spacing [expr {($high - $middle - 0.5) / max([llength $above] - 1, 1)}]
for {set i 0} {$i < [llength $above]} {incr i} {
  apply $place_west [lindex $above $i] [expr {$middle + 0.5 + $i * $spacing}]
}
puts "pins: [llength [dict get $edges north]] north, [llength [dict get $edges south]] south, [llength $pins] west"
