# Macro clocks back on their gates, then branch balancing against a global route

foreach entry $::macro_clock_pins {
  lassign $entry clock_pin net
  $clock_pin connect $net
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(NANTUCKET_SDC)
set_propagated_clock [all_clocks]

# Tree buffers that legalization left away from their loads go to them, ahead of any route
source [file join [file dirname [info script]] clock_split.tcl]
clock_split::move_to_loads

# Clock timing from a global route
# Branches balanced on placement parasitics came apart by up to 70 ps on the global route, so
# we balance on the routed estimate.
source [file join [file dirname [info script]] .. nantucket route.tcl]
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Long nets between tree levels split under buffers near their loads
clock_split::split_all
estimate_parasitics -global_routing
report_worst_slack -min

# Gated branches balanced against their clock's largest branch
source [file join [file dirname [info script]] clock_balance.tcl]
set clock_balance::parasitics -global_routing
clock_balance::balance clk
clock_balance::balance ring_clk
estimate_parasitics -global_routing
clock_balance::report clk
clock_balance::report ring_clk
report_tns
report_clock_skew

# Legal placement of the delay buffers
detailed_placement
check_placement
global_connect

# Setup and hold are repaired in a session of their own (cts_hold.tcl): repair in this session
# stopped with EST-0104 (inconsistent parasitics) after the balancing edits.
