# BEFORE GLOBAL ROUTING
# Signal layers M2 to M7, clock M4 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
global_connect

# PORT BUDGETS ON THE ROUTE ESTIMATE
# The port budgets count from the register whose clock arrives nearest the
# mean, chosen when the SDC is read. The clock tree stage chose it on the
# placement estimate, and on the global-route estimate input-port hold came
# out up to 9 ps worse than the repair had left it (flow-12), so the SDC is read
# again just before the timing repair. The fix stage and the late changes
# source this file too, and call no repair_timing_helper.
if {[info commands orfs_repair_timing_helper] eq "" && [info commands repair_timing_helper] ne ""} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(ACKEE_FUNC_SDC)
    orfs_repair_timing_helper {*}$args
  }
}
