# Hand-off views of the routed block, one corner a session

# With several corners loaded, the fast model got the slow clock-to-output, which hides
# hold misses at the top. Each session therefore reads only its own corner's Liberty.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(SCRIPTS_DIR)/util.tcl

# Parasitics
# The kit has one set of extraction rules, so both corners' SPEF carry the same RC values,
# which are those that sign-off reads at every corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/nantucket_$corner.spef
read_spef $views/nantucket_$corner.spef

# Timing model from the functional constraints without the input drivers
# write_timing_model adds the clock port's driving cell to every arc (about 25 ps), so the
# model is written first and the drivers go back in before the SDC is written.
set ::clock_tree_built 1
set sdc_file [open constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $sdc_text]
regsub -all -line {^set_driving_cell .*$} $sdc_text {} bare_sdc
set bare_path $views/func_without_drivers.sdc
set bare_file [open $bare_path w]
puts $bare_file $bare_sdc
close $bare_file
source $bare_path
set_propagated_clock [all_clocks]
write_timing_model -library_name nantucket_$corner -cell_name nantucket $views/nantucket_$corner.lib
file delete $bare_path

# Netlist, constraints, abstract and pins do not depend on the corner
if { $corner == "slow" } {
  foreach driver $drivers {
    eval $driver
  }
  write_sdc -no_timestamp $views/nantucket.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/nantucket.v
  write_abstract_lef -bloat_occupied_layers $views/nantucket.lef
  set ::env(PINS_ODB) $::env(VIEW_ODB)
  set ::env(PINS_FILE) $views/nantucket.pins
  source flow/scripts/write_pins.tcl

  # Stand-alone constraints
  # The functional SDC takes its port budgets from the sign-off command's Tcl procedures
  # (at_mean_arrival), which chip integration does not have, so the written SDC must source
  # nothing. A fresh STA session then reads it with the written netlist, Liberty and SPEF
  # alone and must find this session's worst slacks.
  set sdc_file [open $views/nantucket.sdc]
  set written_sdc [read $sdc_file]
  close $sdc_file
  if { [regexp -line {^\s*source\M} $written_sdc] } {
    utl::error FLW 993 "$views/nantucket.sdc sources another file"
  }
  set session_slacks [list [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]]
  set check_path $views/sdc_check.tcl
  set check_file [open $check_path w]
  foreach library $::env($libraries) {
    puts $check_file [list read_liberty $library]
  }
  puts $check_file {puts "Reading the views"}
  puts $check_file [list read_verilog $views/nantucket.v]
  puts $check_file "link_design nantucket"
  puts $check_file [list read_sdc $views/nantucket.sdc]
  puts $check_file [list read_spef $views/nantucket_$corner.spef]
  puts $check_file {puts "slacks [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]"}
  close $check_file
  catch { exec sta -no_init -no_splash -threads 1 -exit $check_path 2>@1 } check_output
  file delete $check_path
  if { ![regexp {Reading the views.*} $check_output views_output] } {
    utl::error FLW 994 "A fresh STA session did not run: $check_output"
  }
  puts $views_output
  if { [regexp -line {^(Warning|Error)} $views_output] } {
    utl::error FLW 994 "A fresh STA session warned on the written views"
  }
  if { ![regexp {slacks (\S+) (\S+)} $views_output -> max_slack min_slack] \
    || [list $max_slack $min_slack] != $session_slacks } {
    utl::error FLW 995 "A fresh STA session on the written views found worst slacks other than\
      this session's (setup and hold $session_slacks)"
  }
}
