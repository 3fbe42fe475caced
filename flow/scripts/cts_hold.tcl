# Setup and hold repair against the finished clock tree, in a session of its own

# Repair in the tree stage's own session stopped with EST-0104 (inconsistent parasitics) after
# the splitting and balancing edits, so it runs here on the saved database. Placement
# parasitics make it quick (some 6,000 hold buffers in two minutes); they put the tree's long
# nets at a third of their globally routed delay, so the global-route stage repairs again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_hold.odb
