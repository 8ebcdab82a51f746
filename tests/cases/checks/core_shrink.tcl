read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set half [odb::Rect]
$half init [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dx] / 2}] [$core yMax]
$block setCoreArea $half
puts "core_shrink: core is now [expr {[$half dx] / 1000.0}] x [expr {[$half dy] / 1000.0}] um"
write_db $::env(CASE_OUT)
