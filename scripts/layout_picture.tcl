proc save_layout_picture {file {heat_map ""}} {
  set box [[ord::get_db_block] getDieArea]
  set long_side [expr {max([$box dx], [$box dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$heat_map ne ""} {
    gui::set_display_controls "Heat Maps/$heat_map" visible true
  }
  save_image -resolution [expr {$long_side / 600.0}] $file
  if {$heat_map ne ""} {
    gui::set_display_controls "Heat Maps/$heat_map" visible false
  }
}
