# Timing of a routed ECO stage's result, on the constraints sourced afresh
#
# The route session (eco_route.tcl) loads the patch with the constraints that the stage wrote
# before its route, so its own report times the ports against the reference register chosen
# on the trees before the stage's clock edits and route: after run b09's first round it read
# +6.08 ps of setup where the next round, on the constraints sourced afresh, read +1.07 ps.
# This session loads the stage's result and its extraction as the next stage does and adds
# the figures that count to the stage's report.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set output $::env(ECO_OUTPUT)
set tag [expr { [env_var_exists_and_non_empty ECO_TAG] ? $::env(ECO_TAG) : "" }]
load_fresh $output $::env(OBJECTS_DIR)/$output.spef
report_corners $::env(REPORTS_DIR)/6_eco$tag.rpt after
