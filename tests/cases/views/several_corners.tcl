define_corners slow fast
foreach library $::env(CASE_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(CASE_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_db $::env(CASE_DB)
read_spef -corner slow $::env(CASE_VIEWS)/ackee_mdp_slow.spef
read_spef -corner fast $::env(CASE_VIEWS)/ackee_mdp_fast.spef

set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast -library_name ackee_mdp_fast -cell_name ackee_mdp $::env(CASE_MODEL)
