# Macro clocks back on their gates, then branch balancing and repair against a global route

foreach entry $::macro_clock_pins {
  lassign $entry clock_pin net
  $clock_pin connect $net
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(NANTUCKET_SDC)
set_propagated_clock [all_clocks]

# Clock timing from a global route
# Branches balanced on placement parasitics came apart by up to 70 ps on the global route, so
# we balance and repair on the routed estimate.
source [file join [file dirname [info script]] .. nantucket route.tcl]
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Gated branches balanced against their clock's largest branch
source [file join [file dirname [info script]] clock_balance.tcl]
set clock_balance::parasitics -global_routing
clock_balance::balance clk
clock_balance::balance ring_clk
estimate_parasitics -global_routing
clock_balance::report clk
clock_balance::report ring_clk

# Repair at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

# Figures after repair
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
