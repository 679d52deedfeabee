source flow/corners.tcl
source scripts/clock_report.tcl
read_checkpoint place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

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
      if {[$iterm getNet] ne $clock_port_net} {
        error "[$inst getName] is not clocked from the clk pin"
      }
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "took [llength $sram_clock_pins] SRAM clock pins off the tree"

# CLOCK GATES SPLIT BY PLACE
# The fill enables come straight from the ports. A gate that drives a whole
# gated tree is clocked the depth of that tree ahead of the flops, which leaves
# its enable short of the 600 ps port budget. Each gate is therefore copied for
# every group of about a leaf's worth of its flops, split by place, so that
# the copies sit at the leaves. They take the tree's threshold flavour, as the
# flops do, for the shorter setup, and the dont_use list keeps the repair off
# them.
proc split_by_place {loads limit {axis 1}} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  set next_axis [expr {3 - $axis}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $limit $next_axis] \
    [split_by_place [lrange $sorted $middle end] $limit $next_axis]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  regexp {^(ICGx\d+)_ASAP7_75t_} [[$gate getMaster] getName] -> size
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$primary_vt]
  $gate swapMaster $master
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_by_place $loads $clock_cluster_size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master [$gate getName]_$index]
      set net [odb::dbNet_create $block [$gate getName]_$index]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "[$gate getName]: $index copies for [llength $loads] flops"
}
global_connect
detailed_placement

# REGISTER TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# LEAVES OF THE TREE
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Whether a net hangs from the clk pin through buffers alone
proc reaches_clock_pin {net} {
  global clock_port_net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      if {[reaches_clock_pin [[$inst findITerm A] getNet]]} {
        lappend leaf_buffers $inst
      }
      break
    }
  }
}
puts "[llength $leaf_buffers] leaf buffers hang from the clk pin through buffers alone"

proc nearest_leaf {x y} {
  global leaf_buffers
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  return $nearest
}

# A copy of a leaf buffer takes its input from the same net and starts at the
# same place, so that both see the same input wire. It is sized below and
# legalized with the rest.
proc copy_leaf {leaf master name sinks} {
  global block
  set copy [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$leaf getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# SRAMS ON THE TREE
set sram_copies {}
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $x $y]
  lappend sram_copies [list [copy_leaf $leaf [$leaf getMaster] sram_clock_buffer_$index [list $iterm]] $leaf]
  incr index
}
global_connect
detailed_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_timing_setup

# Each copy takes the size that brings its SRAM closest to the mean arrival at
# the flops of the leaf that it copies, at the slow corner.
proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set best [dict create]
foreach master_name $sram_clock_buffers {
  foreach entry $sram_copies {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master_name]
  }
  estimate_parasitics -placement
  foreach entry $sram_copies {
    lassign $entry copy leaf
    set error [expr {abs([mean_arrival [[$copy findITerm Y] getNet]] - [mean_arrival [[$leaf findITerm Y] getNet]])}]
    if {![dict exists $best [$copy getName]] || $error < [lindex [dict get $best [$copy getName]] 1]} {
      dict set best [$copy getName] [list $master_name $error]
    }
  }
}
foreach entry $sram_copies {
  set copy [lindex $entry 0]
  lassign [dict get $best [$copy getName]] master_name error
  $copy swapMaster [[ord::get_db] findMaster $master_name]
  puts "[$copy getName] $master_name, [format %.1f $error] ps from its leaf"
}
detailed_placement

estimate_parasitics -placement
report_corner_timing cts_tree
report_clock_tree cts_tree

# TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10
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
