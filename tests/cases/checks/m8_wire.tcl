read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x0 y0
  lassign [[[lindex [$net getITerms] 1] getInst] getLocation] x1 y1
  if {$x0 == $x1} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y0
  $encoder end
  puts "m8_wire: [$net getName] rerouted on M8"
  break
}
write_db $::env(CASE_OUT)
