# LIBRARIES AND DATABASE
# Only this corner's Liberty is loaded. With several corners in one session
# the fast model is given the slow clock-to-output, which hides hold at the top.
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# TIMING MODEL
# The clock arcs start at the clock port, so the source latency goes to zero.
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ackee_mdp_$corner -cell_name ackee_mdp $::env(VIEWS_MODEL)

report_clock_latency
