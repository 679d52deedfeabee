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
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom [expr {$core_top - $strip_height}]

# BANKS
# Four banks at R0 in a row under the north strip, bank 0 next to the west
# column, with plain channels between them.
set placed_banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "gemv_bank"} {
    continue
  }
  if {![regexp $bank_pattern [$inst getName] -> index]} {
    error "bank [$inst getName] does not carry its index"
  }
  # The bank pitch is rounded down to the M4 pitch, on which the macros snap,
  # so that no channel comes out wider than planned.
  set bank_width [ord::dbu_to_microns [$master getWidth]]
  set bank_pitch [expr {floor(($bank_width + $bank_channel) / 0.048) * 0.048}]
  set x [expr {$core_left + $west_column_width + $bank_channel + $index * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  lappend bank_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  lappend bank_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  incr placed_banks
}
if {$placed_banks != 4} {
  error "placed $placed_banks banks, the top has 4"
}
set bank_edges [lsort -real $bank_edges]
foreach {left right} [lrange $bank_edges 1 end-1] {
  if {$right - $left > $bank_channel + 0.001} {
    error "a channel between banks is [expr {$right - $left}] um wide"
  }
}

# ACTIVATION SRAMS
# The west column holds the four activation SRAMs under the stream registers,
# SRAM 0 at the north, mirrored so that their pins face the channel to bank 0.
# Stacked SRAMs stand two rows apart, because the router cannot reach the
# lowest output pin of each on M4 clear of the blockage of the one below.
set macro_gap 0.54
set placed_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp $activation_pattern [$inst getName] -> index]} {
    error "activation SRAM [$inst getName] does not carry its index"
  }
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$strip_bottom - ($index + 1) * ($height + $macro_gap)}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  incr placed_srams
}
if {$placed_srams != 4} {
  error "placed $placed_srams activation SRAMs, the top has 4"
}

# KEEP-OUTS
# The channels between banks are plain routing channels, so their rows are
# removed. A cell there would be cut off from the strip, since over the banks
# only M7 is free.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set bank_top [lindex $bank_tops 0]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [ord::dbu_to_microns [$box xMin]]
  set row_right [ord::dbu_to_microns [$box xMax]]
  if {[ord::dbu_to_microns [$box yMax]] > $bank_top} {
    continue
  }
  foreach {left right} [lrange $bank_edges 1 end-1] {
    if {$row_left >= $left && $row_right <= $right} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "removed $removed_rows rows from the channels between banks"

# TRANSPORT REGISTERS
# The activation word crosses the die in two register stages, one beside the
# SRAMs and one at each bank. Each stage is held in a region so that the
# placer cannot pull it toward the other end of its wire.
proc transport_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no register"
  }
  puts "region $name holds $count registers"
}

set transport_width 8.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp $activation_pattern $name -> index]} {
    set box [$inst getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    set patterns {}
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
      lappend patterns "^u_act\\.act_read\\\\?\\\[$bit\\\\?\\\]"
    }
    transport_region act_read_$index [list $left [ord::dbu_to_microns [$box yMin]] \
      [expr {$left + $transport_width}] [ord::dbu_to_microns [$box yMax]]] $patterns
  }
  if {[[$inst getMaster] getName] eq "gemv_bank" && [regexp $bank_pattern $name -> index]} {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^(act_data|step_)} [[$iterm getMTerm] getName]]} {
        lappend xs [ord::dbu_to_microns [[$iterm getBBox] xMin]]
      }
    }
    set xs [lsort -real $xs]
    set bottom [expr {$strip_bottom + $macro_halo}]
    set patterns {}
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
      lappend patterns "^u_act\\.bank_act\\\\?\\\[$bit\\\\?\\\]"
    }
    # The bank's own copy of the last step stage sits beside its step pins.
    for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
      lappend patterns "^u_steps\\.step_addr\\\\?\\\[$bit\\\\?\\\]"
    }
    lappend patterns "^u_steps\\.step_(valid|half|group_last|tile_last|release|begin)\\\\?\\\[$index\\\\?\\\]"
    transport_region bank_act_$index [list [expr {[lindex $xs 0] - 4.0}] $bottom \
      [expr {[lindex $xs end] + 4.0}] [expr {$bottom + $transport_width}]] $patterns
  }
}

# PINS
# Pins are spread evenly between two points of one edge, on the layers given
# in turn, each on a track of its layer.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    foreach name [lsort -dictionary $group] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

proc place_edge_pins {names edge from to layers} {
  global die_width die_height
  set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# North edge: the clock pin at the centre of the four bank clock pins, above
# the channel between banks 1 and 2, where the H-tree is symmetric. The fill
# port goes around it in bus order, the reset west of it.
set bank_clock_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemv_bank"} {
    set box [[$inst findITerm clk] getBBox]
    lappend bank_clock_xs [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  }
}
set clock_x [expr {[tcl::mathop::+ {*}$bank_clock_xs] / 4.0}]
set fill_pins [ports_in_order {fill_valid fill_ready fill_bank[*] fill_scale fill_addr[*] fill_data[*]}]
set half_count [expr {[llength $fill_pins] / 2}]
set pin_step 0.3
set fill_west [expr {$clock_x - 1.0 - $half_count * $pin_step}]
set fill_east [expr {$clock_x + 1.0 + ([llength $fill_pins] - $half_count) * $pin_step}]
place_edge_pins [lrange $fill_pins 0 [expr {$half_count - 1}]] north $fill_west [expr {$clock_x - 1.0}] $north_pin_layers
place_edge_pins [lrange $fill_pins $half_count end] north [expr {$clock_x + 1.0}] $fill_east $north_pin_layers
place_pin -pin_name clk -layer M7 -location [list [expr {0.016 + round(($clock_x - 0.016) / 0.064) * 0.064}] $die_height] -force_to_die_boundary
place_edge_pins {rst_n} north [expr {$fill_west - 2.0 - $pin_step}] [expr {$fill_west - 2.0}] $north_pin_layers

# Chains 2i and 2i+1 enter bank i, so their four pins stand above that bank's
# scan pins. The scan_in ports carry the fill port's input budget in
# functional mode, which leaves no time for a wire across the strip. A group
# that would fall on the fill port or the reset moves to the nearer side of them.
set chain_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gemv_bank"} {
    continue
  }
  regexp $bank_pattern [$inst getName] -> index
  set box [[$inst findITerm "scan_in\[0\]"] getBBox]
  set scan_x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set names [list "scan_in\[[expr {2 * $index}]\]" "scan_in\[[expr {2 * $index + 1}]\]" \
                  "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
  set names [ports_in_order $names]
  set width [expr {[llength $names] * $pin_step}]
  set from [expr {$scan_x - $width / 2.0}]
  set busy_west [expr {$fill_west - 3.0 - $pin_step}]
  set busy_east [expr {$fill_east + 2.0}]
  if {$from + $width > $busy_west && $from < $busy_east} {
    if {$scan_x - $busy_west < $busy_east - $scan_x} {
      set from [expr {$busy_west - $width}]
    } else {
      set from $busy_east
    }
  }
  place_edge_pins $names north $from [expr {$from + $width}] $north_pin_layers
  incr chain_pins [llength $names]
}

# West edge, north end: the activation and result streams
set stream_pins [ports_in_order {act_tvalid act_tready act_tlast act_tuser[*] act_tdata[*] res_tready res_tvalid res_tlast res_tdata[*]}]
set stream_top [expr {$core_top - 1.0}]
place_edge_pins [lreverse $stream_pins] west [expr {$stream_top - [llength $stream_pins] * 0.2}] $stream_top $west_pin_layers

# South edge, west end: APB, its clock and reset, the interrupt and the pclk scan chain
set apb_pins [ports_in_order {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                             apb_prdata[*] apb_pready apb_pslverr irq scan_en scan_in[8] scan_out[8]}]
place_edge_pins $apb_pins south [expr {$core_left + 1.0}] [expr {$core_left + $west_column_width + $bank_channel - 1.0}] $south_pin_layers

set placed_pins [expr {[llength $fill_pins] + 2 + $chain_pins + [llength $stream_pins] + [llength $apb_pins]}]
if {$placed_pins != [llength [get_ports *]]} {
  error "placed $placed_pins of [llength [get_ports *]] pins"
}

report_design_area
write_checkpoint floorplan
