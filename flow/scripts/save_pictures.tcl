# Pictures of the routed layout, and the worst paths (the global route writes its congestion
# picture itself, flow/scripts/route_congestion.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set pictures $::env(PICTURE_DIR)

# Worst paths at each corner with extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
sta::redirect_file_begin $pictures/worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded
sta::redirect_file_end

# The routed layout without the supply grid
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $pictures/routed.png
} false
