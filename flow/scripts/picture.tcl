# LAYOUT PICTURE, PART 1
# Writes each instance's box and kind for picture.py: macro, flop, clock
# (tree buffers and clock gates), cell. Boxes are in database units.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set stream [open $::env(FLOW_PICTURE_BOXES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name] || [string match clock_* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    set kind clock
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream "[expr {[$blockage isSoft] ? "soft" : "partial"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $stream
