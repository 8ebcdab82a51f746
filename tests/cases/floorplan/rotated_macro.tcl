# A north copy placed R0 in place of MX.
read_db $::env(FLOW_CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_slice_1*u_bank_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FLOW_CASE_DB)
