source flow/corners.tcl
source scripts/clock_report.tcl
read_checkpoint place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. Their clock pins are taken off the net here and get a
# copy of the nearest leaf buffer once the register tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off the tree"

# CLOCK GATES ON THE TREE'S FLAVOUR
# The gates are part of the tree, so they take its threshold flavour, as the
# flops do. The fill enables come straight from the ports, and the LVT gate's
# setup is 15 ps shorter. The dont_use list keeps the repair off the gates.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(\w+)$} $master_name -> size flavour] && $flavour ne $primary_vt} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$primary_vt]
  }
}

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# SRAMS ON THE TREE
# A leaf buffer counts when its input reaches the SRAM's own clock net
# through buffers alone, so that a gated branch is never taken.
proc reaches_net {net root_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}

set sram_copies {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers {
    if {![reaches_net [[$buffer findITerm A] getNet] $root_net]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of [$root_net getName] for [[$iterm getInst] getName]"
  }
  set copy [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  # The copy starts at the leaf buffer's place, so that both see the same
  # input wire, and is legalized below.
  lassign [$nearest getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend sram_copies [list $copy $nearest $iterm]
  incr index
}
global_connect
detailed_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_timing_setup

# Each copy takes the size that brings its SRAM closest to the mean arrival of
# the flops on the leaf that it copies, at the slow corner.
proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}
proc leaf_mean_arrival {buffer} {
  set total 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [late_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set best_error [dict create]
foreach master_name $sram_clock_buffers {
  set master [[ord::get_db] findMaster $master_name]
  foreach entry $sram_copies {
    [lindex $entry 0] swapMaster $master
  }
  estimate_parasitics -placement
  foreach entry $sram_copies {
    lassign $entry copy leaf sram_pin
    set error [expr {abs([late_arrival $sram_pin] - [leaf_mean_arrival $leaf])}]
    if {![dict exists $best_error [$copy getName]] || $error < [lindex [dict get $best_error [$copy getName]] 1]} {
      dict set best_error [$copy getName] [list $master $error]
    }
  }
}
foreach entry $sram_copies {
  set copy [lindex $entry 0]
  lassign [dict get $best_error [$copy getName]] master error
  $copy swapMaster $master
  puts "[$copy getName] [$master getName], [format %.1f $error] ps from its leaf"
}

# CLOCK GATES
# The fill enables come straight from the ports, and the gates' setup of 65 ps
# leaves them short of the 600 ps port budget, because the tree clocks a gate
# a whole gated subtree ahead of the flops. Each gate's clock pin therefore
# gets a buffer that delays its subtree as far as the latest flop of the tree
# allows, so that the skew does not grow.
proc clock_sinks {net} {
  set sinks {}
  # The tree builder leaves dummy loads, buffers with no output net.
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [late_arrival $iterm])}]
  }
  return $latest
}

estimate_parasitics -placement
set tree_latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[lsearch -exact $sram_masters [get_property [get_cells -of_objects $pin] ref_name]] < 0} {
    set tree_latest [expr {max($tree_latest, [get_property $pin arrival_max_rise])}]
  }
}
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set headroom [expr {$tree_latest - [latest_arrival $gated_sinks]}]
  set clock_pin [$inst findITerm CLK]
  set before [late_arrival $clock_pin]
  insert_buffer -buffer_cell [lindex $gate_delay_buffers 0] -load_pins [get_pins [$clock_pin getName /]] \
    -buffer_name gate_delay_$index -net_name gate_delay_$index
  set clock_pin [$inst findITerm CLK]
  set delay_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  [$clock_pin getNet] setSigType CLOCK
  set chosen ""
  foreach master_name $gate_delay_buffers {
    $delay_buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set added [expr {[late_arrival $clock_pin] - $before}]
    if {$added <= $headroom} {
      set chosen $master_name
      break
    }
  }
  if {$chosen eq ""} {
    error "[$inst getName] has $headroom ps of headroom, less than one delay buffer"
  }
  puts "[$inst getName] clock delayed by [format %.1f $added] ps with $chosen, headroom [format %.1f $headroom] ps"
  incr index
}
detailed_placement

estimate_parasitics -placement
report_corner_timing cts_tree
report_clock_tree cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
check_constraints cts
report_design_area
write_checkpoint cts
