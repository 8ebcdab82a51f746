# FLOORPLAN GEOMETRY
# Shared by the floorplan, pin, scan, clock and check scripts. Every size is in
# microns and found from the database, never from a list of instance names.
namespace eval floorplan {
  variable macro_master fakeregfile_128x64
  variable west_end 20.0       ;# ingress, credits, AHB slave, synchronizers, clock roots
  variable slot_count 4
  variable macro_halo 1.0
  variable eco_strip 2.0       ;# strip beside each facing pair, kept free for ECOs
}

proc floorplan::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc floorplan::core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set unit [dbu]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc floorplan::regfile_macros {} {
  variable macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend found $inst }
  }
  return $found
}

# Core number and copy from a hierarchical name such as u_slice_3.u_bank_1.u_macro.
proc floorplan::macro_core {inst} {
  regexp {u_slice_([0-9]+)} [$inst getName] -> core
  return $core
}

proc floorplan::macro_copy {inst} {
  regexp {u_bank_([0-9]+)} [$inst getName] -> copy
  return $copy
}

proc floorplan::slot_of_core {core} {
  variable slot_count
  return [expr {$core % $slot_count}]
}

proc floorplan::slot_span {slot} {
  variable west_end
  variable slot_count
  lassign [core_box] x0 y0 x1 y1
  set width [expr {($x1 - $x0 - $west_end) / $slot_count}]
  set left [expr {$x0 + $west_end + $slot * $width}]
  return [list $left [expr {$left + $width}]]
}

proc floorplan::macro_size {} {
  variable macro_master
  set master [[ord::get_db] findMaster $macro_master]
  return [list [expr {[$master getWidth] / double([dbu])}] [expr {[$master getHeight] / double([dbu])}]]
}

# The pin channel between facing copies carries one vertical track on M3 or M5
# for every net of the pair: the write nets are shared by both copies, the read
# nets are not.
proc floorplan::channel_width {} {
  variable macro_master
  set write_pins 0
  set read_pins 0
  foreach mterm [[[ord::get_db] findMaster $macro_master] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[string match w* [$mterm getName]]} { incr write_pins } else { incr read_pins }
  }
  set nets [expr {$write_pins + 2 * $read_pins}]
  set tech [ord::get_db_tech]
  set tracks_per_um [expr {1.0 / [pitch M3] + 1.0 / [pitch M5]}]
  set site [site_width]
  return [list [expr {ceil($nets / $tracks_per_um / $site) * $site}] $nets $write_pins $read_pins]
}

proc floorplan::pitch {layer} {
  return [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([dbu])}]
}

proc floorplan::site_width {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [expr {[[$row getSite] getWidth] / double([dbu])}]
}

proc floorplan::row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [expr {[[$row getSite] getHeight] / double([dbu])}]
}

# Lower-left corner and orientation of each copy. Slot s holds core s in its
# west half and core s+4 in its east half. The two copies of a core face each
# other across the pin channel. North cores are flipped in y so that their read
# data pins, in the lower part of the pin edge, come nearest the north edge.
proc floorplan::macro_plan {core copy} {
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  lassign [channel_width] channel
  lassign [slot_span [slot_of_core $core]] left right
  set half [expr {($right - $left) / 2.0}]
  set pair [expr {2 * $width + $channel}]
  set pair_left [expr {$left + ($core >= 4 ? $half : 0.0) + ($half - $pair) / 2.0}]
  set x [expr {$pair_left + $copy * ($width + $channel)}]
  if {$core < 4} {
    set orient [expr {$copy == 0 ? "R180" : "MX"}]
  } else {
    set orient [expr {$copy == 0 ? "MY" : "R0"}]
  }
  # The M4 pins are 24 nm wide, so the copy is moved to put the pin edge on an
  # M5 track.
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$tracks getGridX] first second
  set origin [expr {$first / double([dbu])}]
  set step [expr {($second - $first) / double([dbu])}]
  set pin_offset [expr {$orient in {R180 MY} ? $width - 0.012 : 0.012}]
  set x [expr {$origin + round(($x + $pin_offset - $origin) / $step) * $step - $pin_offset}]
  set rows [expr {round(($y1 - $y0 - $height) / 2.0 / [row_height])}]
  set y [expr {$y0 + $rows * [row_height]}]
  return [list $x $y $orient]
}

# x range of a core's two copies, channel included.
proc floorplan::pair_span {core} {
  lassign [macro_size] width
  lassign [macro_plan $core 0] left
  lassign [macro_plan $core 1] right
  return [list $left [expr {$right + $width}]]
}

# y range of the macro row.
proc floorplan::macro_row {} {
  lassign [macro_size] width height
  lassign [macro_plan 0 0] x y
  return [list $y [expr {$y + $height}]]
}
