# CONGESTION MAP, PART 1
# Writes the capacity, usage and blocked tracks of every GCell on M2 to M7, in
# tracks, for congestion_map.py. The database is changed in memory only.
# Liberty is read so that the router can tell the leaf clock nets, which take the
# signal layers, from the upper nets of the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

# DETAILED WIRES
# The router leaves a net that has wires as it is and blocks the tracks under
# them, so on a routed database the wires are removed and every net is routed
# afresh.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts stderr "congestion_map: global route left no GCell grid in [file tail $::env(FLOW_CHECK_DB)]"
  exit 1
}

# HEADER
set stream [open $::env(FLOW_CONGESTION_MAP) w]
puts $stream "database [file tail $::env(FLOW_CHECK_DB)]"
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend layers $layer
  puts $stream "layer $name [string tolower [$layer getDirection]]"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $stream "columns $columns"
puts $stream "rows $rows"

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ROUTED USAGE
set usage {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    foreach layer $layers {
      lappend usage [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
    }
  }
}

# BLOCKED TRACKS
# The GCell grid counts blocked tracks (obstructions, supply wires and the layer
# adjustment) as usage. A second route with every signal net marked special
# routes nothing, so its usage is the blocked tracks alone.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { $net setSpecial }
}
global_route -allow_congestion -verbose
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $columns || [$grid getGridY] ne $rows} {
  puts stderr "congestion_map: the second route changed the GCell grid"
  exit 1
}

# GCELLS
# One line a GCell: column, row, then capacity, usage and blocked tracks for
# each layer above.
set index 0
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set line "gcell $column $row"
    foreach layer $layers {
      append line [format " %g %g %g" [lindex $usage $index] [lindex $usage $index+1] [$grid getUsage $layer $column $row]]
      incr index 2
    }
    puts $stream $line
  }
}
close $stream
