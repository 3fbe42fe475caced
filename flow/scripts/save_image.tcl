# Picture of a placed database, cells and macros without the supply grid

read_db $::env(IMAGE_ODB)

# save_image needs the GUI, which runs headless here and sources the script it is given
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(IMAGE_PNG)
} false
