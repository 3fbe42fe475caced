# Setup repair after detailed placement, then legalize again

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
