source flow/open.tcl
suppress_message PPL 70

read_verilog $out_dir/synth.v
link_design $top_module
read_timing_setup

# DIE AND ROWS
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS
# H0 forms the west column, mirrored so that its pins face east, and H1 the
# east column. Slice s lies at the same height in both columns, slice 0 at the
# north under the scale store, so that row pair s has its own band of the centre.
# Stacked macros stand two rows apart, because the lowest output pin of each
# sits 0.048 um above its bottom edge and the router cannot reach it on M4
# clear of the blockage of the macro below.
set weight_height 42.0
set macro_gap 0.54
set weight_width 16.72
set scale_width 8.36
set scale_bottom [expr {$core_top - $weight_height}]
set placed_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp $weight_pattern $name -> half slice]} {
      error "weight macro $name does not name its half and slice"
    }
    set y [expr {$scale_bottom - ($slice + 1) * ($weight_height + $macro_gap)}]
    set width $weight_width
  } elseif {$master eq "fakeram7_256x32"} {
    if {![regexp $scale_pattern $name -> half]} {
      error "scale macro $name does not name its half"
    }
    set y $scale_bottom
    set width $scale_width
  } else {
    continue
  }
  if {$half == 0} {
    place_macro -macro_name $name -location [list $core_margin $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
  }
  incr placed_macros
}
if {$placed_macros != 10} {
  error "placed $placed_macros macros, the bank has 10"
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin is on the north edge above the centre, in bus order from west
# to east, alternating between M3 and M5. The clock pin takes the middle.
set ordered_pins {}
foreach pattern {fill_data[*] fill_valid fill_scale fill_addr[*] fill_wbeats[*] fill_sbeats[*]
                 fill_wready fill_sready act_data[*] step_* part_valid part_data[*]
                 status_full[*] rst_n scan_en scan_in[*] scan_out[*]} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {[lsearch -exact $ordered_pins $name] < 0} {
      lappend ordered_pins $name
    }
  }
}
set ordered_pins [linsert $ordered_pins [expr {[llength $ordered_pins] / 2}] clk]
set port_count [llength [get_ports *]]
if {[llength $ordered_pins] != $port_count} {
  error "pin order lists [llength $ordered_pins] of $port_count ports"
}

set span_left [expr {$core_margin + $weight_width}]
set span_right [expr {$core_right - $weight_width}]
set pin_step [expr {($span_right - $span_left) / [llength $ordered_pins]}]
set track_offset {M3 0.009 M5 0.012}
set track_pitch {M3 0.036 M5 0.048}
set index 0
foreach port $ordered_pins {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set x [expr {$span_left + ($index + 0.5) * $pin_step}]
  if {$port eq "clk"} {
    set x [expr {$die_width / 2.0}]
  }
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}

report_design_area
write_checkpoint floorplan
