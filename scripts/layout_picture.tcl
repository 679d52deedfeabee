# About 500 pixels on the long side. Supply straps are hidden so that cells and
# macros stay visible.
proc save_layout_picture {file {heat_map ""}} {
  set box [[ord::get_db_block] getDieArea]
  set width [expr {round(500.0 * [$box dx] / max([$box dx], [$box dy]))}]
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  if {$heat_map ne ""} {
    lappend options -display_option [list "Heat Maps/$heat_map" true]
  }
  save_image -width $width {*}$options $file
}
