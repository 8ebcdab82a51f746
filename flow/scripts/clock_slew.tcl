# CLOCK-PIN SLEW AT THE TYPICAL CORNER
# Sign-off holds every register's clock pin to 60 ps of slew at the typical
# corner. The flow times only the slow and fast corners, and the tree step's
# estimate does not see what routing adds: on flow-16's routed database five
# clock pins behind the clock gate of u_slice_3's staging entry 0 had 62.1 ps
# at typical, where the placement estimate had put every register pin under
# 52 ps. This step reads the typical Liberty alone (one corner a session),
# sign-off's typical extraction of the routed database and the mode SDC, and
# writes, one a line, the drivers of clock nets with a register clock pin over
# 95% of the limit, with the next drive strength of the same cell. The fix
# stage swaps those cells and routes their nets again.
#
# Macro clock pins are left out: the register files' clock pins are held to
# their own Liberty's limits, and sign-off's clock check reads register pins.
#
# ACKEE_CLOCK_SLEW_DB, ACKEE_CLOCK_SLEW_SPEF and ACKEE_CLOCK_SLEW_LIST name the
# database, the typical SPEF and the list to write; ACKEE_FUNC_SDC the SDC.
set limit 60.0
set margin 5.0
set threshold [expr {$limit * (100.0 - $margin) / 100.0}]

foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB)] {
  read_liberty $library
}
read_db $::env(ACKEE_CLOCK_SLEW_DB)
read_spef $::env(ACKEE_CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]

# Drive ladders: a driver swaps to the next cell of its ladder, with its own
# threshold-voltage suffix. Clock buffers of the tree and the clock gates of
# the RTL are the only drivers of register clock pins.
set ladders {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
}
proc next_master {name} {
  global ladders
  if {![regexp {^(ICG|BUF)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $name all family size suffix]} { return "" }
  set ladder [dict get $ladders $family]
  set index [lsearch -exact $ladder $family$size]
  if {$index < 0 || $index == [llength $ladder] - 1} { return "" }
  set next [lindex $ladder [expr {$index + 1}]]$suffix
  if {[[ord::get_db] findMaster $next] eq "NULL"} { return "" }
  return $next
}

set worst 0.0
set over 0
set drivers [dict create]
set stuck {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew }
  if {$slew <= $threshold} continue
  incr over
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq ""} { error "clock_slew: no driver on [$net getName] above [get_full_name $pin]" }
  puts [format "clock_slew: %s %.1f ps, net %s driven by %s (%s)" [get_full_name $pin] $slew \
    [$net getName] [$driver getName] [[$driver getMaster] getName]]
  set next [next_master [[$driver getMaster] getName]]
  if {$next eq ""} {
    lappend stuck [$driver getName]
  } else {
    dict set drivers [$driver getName] $next
  }
}
puts [format "clock_slew: worst register clock-pin slew %.1f ps at typical, %d pins over %.1f ps, %d drivers to swap" \
  $worst $over $threshold [dict size $drivers]]
if {[llength $stuck]} {
  error "clock_slew: no larger cell for [lsort -unique $stuck]"
}
set list [open $::env(ACKEE_CLOCK_SLEW_LIST) w]
dict for {name master} $drivers { puts $list [list $name $master] }
close $list
