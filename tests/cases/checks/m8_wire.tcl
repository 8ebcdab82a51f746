# Reroutes one routed signal net as a single M8 wire across its bounding box.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set box [[$net getWire] getBBox]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [$box xMax] [$box yMin]
  $encoder end
  puts "m8_wire: [$net getName] rerouted on M8"
  break
}
write_db $::env(CASE_OUT)
