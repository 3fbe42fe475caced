# Picture of the global-route congestion while the routes are in memory

# A picture that fails must not stop the route, so we only warn
if { [catch {
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.2 $::env(REPORTS_DIR)/congestion.png
  } false
} message] } {
  utl::warn FLW 947 "No congestion picture: $message"
}
