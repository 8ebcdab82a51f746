read_db $::env(CASE_IN)
set db [ord::get_db]
set swapped 0
set turn 0

# Every second LVT or RVT logic cell
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
