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

# Netlist, constraints and abstract do not depend on the corner
if { $corner == "slow" } {
  foreach driver $drivers {
    eval $driver
  }
  write_sdc -no_timestamp $views/nantucket.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/nantucket.v
  write_abstract_lef -bloat_occupied_layers $views/nantucket.lef
}
