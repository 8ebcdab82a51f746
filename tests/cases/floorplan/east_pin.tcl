# A west pin moved to the east edge.
read_db $::env(FLOW_CHECK_DB)
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name {msg_words[7]} -layer M4 -location [list [expr {[$die xMax] / double($unit)}] 30.0] \
  -pin_size {0.192 0.024} -force_to_die_boundary
write_db $::env(FLOW_CASE_DB)
