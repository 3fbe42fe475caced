# Detailed route of a routed ECO round's patch (written by eco.tcl), then fill and extraction

# ECO_ROUTE_ATTEMPT counts this round's route sessions from 1. When the router names a pin
# without an access point (DRT-1231), the session adds that pin's net to the round's list of
# nets to unroute and stops, and the next session starts again from the saved patch with those
# nets unrouted too. The session numbered ECO_REROUTE_ATTEMPTS, and the one after a route that
# left more violations than the full route, route every signal net again, as the full route
# does.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set output [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "6_1_fill" }]
set tag [expr { [env_var_exists_and_non_empty ECO_TAG] ? $::env(ECO_TAG) : "" }]
set attempt [expr { [env_var_exists_and_non_empty ECO_ROUTE_ATTEMPT] ? $::env(ECO_ROUTE_ATTEMPT) : 1 }]
set report $::env(REPORTS_DIR)/6_eco$tag.rpt
set spef $::env(OBJECTS_DIR)/$output.spef
set extra_list $::env(OBJECTS_DIR)/6_eco${tag}_reroute_extra.txt
set retry_mark $::env(OBJECTS_DIR)/6_eco${tag}_retry

# A round that changed nothing wrote its output and no patch
set patch $::env(RESULTS_DIR)/${output}_patch.odb
if { ![file exists $patch] } {
  if { [file exists $::env(RESULTS_DIR)/$output.odb] } {
    puts "No patch: the round passed its database unchanged"
    exit
  }
  utl::error FLW 967 "Neither ${output}_patch.odb nor $output.odb exists"
}
set full_mark $::env(OBJECTS_DIR)/6_eco${tag}_route_all
if { $attempt == 1 } {
  file delete $extra_list $full_mark
}
set full [expr { $attempt >= $::env(ECO_REROUTE_ATTEMPTS) || [file exists $full_mark] }]
file delete $retry_mark
load_design ${output}_patch.odb ${output}_patch.sdc
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# Nets that earlier sessions of this round found blocked
set edited [dict create]
set file [open $::env(OBJECTS_DIR)/6_eco${tag}_edited_clocks.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set edited $name 1
}
close $file
set extra {}
if { [file exists $extra_list] } {
  set file [open $extra_list]
  set extra [split [string trim [read $file]] "\n"]
  close $file
}
if { $full } {
  set destroyed [destroy_wires $block all 1 $edited]
  report_line $report "route session $attempt: every signal net unrouted ($destroyed nets), as in the full route"
} else {
  set destroyed [destroy_wires $block $extra 0 $edited]
  report_line $report "route session $attempt: $destroyed more nets unrouted, which earlier sessions found blocked"
}

# The same settings as the full route, and the same antenna repair after it
set_thread_count $::env(NUM_CORES)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco${tag}_drc.rpt] $route_args -verbose 1]
utl::teeStringBegin
set failed [catch { log_cmd detailed_route {*}$route_args } message]
set log [utl::teeStringEnd]
if { $failed } {
  set blocked {}
  foreach line [regexp -all -line -inline {DRT-1231\].*$} $log] {
    if { [regexp {net (\S+?)\.?$} $line -> name] && [$block findNet $name] ne "NULL" } {
      lappend blocked $name
    } elseif { [regexp {[Pp]in (\S+)} $line -> name] && [$block findITerm $name] ne "NULL" && \
               [[$block findITerm $name] getNet] ne "NULL" } {
      lappend blocked [[[$block findITerm $name] getNet] getName]
    }
  }
  if { [llength $blocked] == 0 || $full } {
    error $message
  }
  set file [open $extra_list a]
  puts $file [join $blocked "\n"]
  close $file
  close [open $retry_mark w]
  report_line $report "route session $attempt stopped on a pin without an access point, net [join $blocked {, }]"
  utl::error FLW 968 "Detailed route stopped on DRT-1231; the next session unroutes [join $blocked {, }] too"
}
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && \
     [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set antenna_rounds 1
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}

# The full route may already have left a few violations that no iteration removes. We stop
# when the reroute leaves more than that, so a patch that does not route never passes.
set violations [detailed_route_num_drvs]
set route_violations 0
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $route_report] } {
  set route_file [open $route_report]
  set route_violations [regexp -all -line {^violation type} [read $route_file]]
  close $route_file
}
report_line $report "routing violations: $violations after the reroute, $route_violations after the full route"
if { $violations > $route_violations && !$full } {
  close [open $full_mark w]
  close [open $retry_mark w]
  utl::error FLW 969 "The route of the changed nets left $violations violations; the next session routes every signal net"
}
if { $violations > $route_violations } {
  utl::error FLW 963 "The reroute left $violations violations, see 6_eco${tag}_drc.rpt"
}
if { ![design_is_routed] } {
  utl::error FLW 964 "The reroute left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco${tag}_antennas.log

# Finishing
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database takes its name once its extraction, which the next round reads, is written
write_db $::env(RESULTS_DIR)/${output}_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc

# Timing after, from the new wires, on the constraints written before the route ("routed");
# eco_report.tcl then times the result on the constraints sourced afresh ("after")
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef
read_extracted $spef
report_tns -max
report_tns -min
report_corners $report routed
file rename -force $::env(RESULTS_DIR)/${output}_routed.odb $::env(RESULTS_DIR)/$output.odb
