# Supply straps are hidden so that cells and macros stay visible.
proc save_layout_picture {file {heat_map ""}} {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  if {$heat_map ne ""} {
    lappend options -display_option [list "Heat Maps/$heat_map" true]
  }
  save_image -width 600 {*}$options $file
}
