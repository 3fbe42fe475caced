# Macro clocks back on their gates, then setup and hold repair against the built tree

foreach entry $::macro_clock_pins {
  lassign $entry clock_pin net
  $clock_pin connect $net
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(NANTUCKET_SDC)
set_propagated_clock [all_clocks]

# Gated branches balanced against their clock's largest branch
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::balance clk
clock_balance::balance ring_clk
estimate_parasitics -placement
clock_balance::report clk
clock_balance::report ring_clk

# Repair at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
global_connect

# Figures after repair
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
