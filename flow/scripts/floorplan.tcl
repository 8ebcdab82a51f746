# MACRO ROW, CHANNELS AND KEEP-OUTS
source [file join [file dirname [info script]] setup.tcl]

lassign [floorplan::channel_width] channel nets write_pins read_pins
puts [format "floorplan: %d write and %d read pins a copy, %d nets a pair, channel %.3f um" \
  $write_pins $read_pins $nets $channel]

# MACROS
# place_macro puts mirrored copies on the M4 and M5 tracks of their pins.
set macros [floorplan::regfile_macros]
if {[llength $macros] != 16} {
  utl::error FLW 901 "expected 16 register-file macros, found [llength $macros]"
}
foreach inst $macros {
  lassign [floorplan::macro_plan [floorplan::macro_core $inst] [floorplan::macro_copy $inst]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-32s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double([floorplan::dbu])}] [expr {[$box yMin] / double([floorplan::dbu])}]]
}

# PIN CHANNELS
# Soft blockages keep the global placer out of the channels, which are left
# to the pin escapes and to the hold buffers that legalization puts there.
lassign [floorplan::macro_row] row_bottom row_top
lassign [floorplan::macro_size] macro_width
for {set core 0} {$core < 8} {incr core} {
  lassign [floorplan::macro_plan $core 0] left
  set x0 [expr {$left + $macro_width}]
  create_blockage -region [list $x0 $row_bottom [expr {$x0 + $channel}] $row_top] -soft
}

# ECO SITES
# A strip on the east side of each pair, where the write arbiter sits, and one
# at the west end are kept out of global placement, so that free sites remain
# there for two later ECOs. Soft blockages are used because the detailed
# placer rejects the fixed end caps inside a partial blockage (DPL-0004).
for {set core 0} {$core < 8} {incr core} {
  lassign [floorplan::pair_span $core] left right
  set x0 [expr {$right + $floorplan::macro_halo + 0.5}]
  create_blockage -region [list $x0 $row_bottom [expr {$x0 + $floorplan::eco_strip}] $row_top] -soft
}
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2.0}]
create_blockage -region [list [expr {$core_x0 + 4.0}] [expr {$middle - 8.0}] [expr {$core_x0 + 8.0}] [expr {$middle + 8.0}]] -soft
