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

# CLOCK GATES ON THE TREE'S FLAVOUR
# The gates are part of the tree, so they take its threshold flavour, as the
# flops do, for the shorter setup. The dont_use list keeps the repair off them.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$primary_vt]
    lappend gates $inst
  }
}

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

# LEAF DRIVE
# A leaf whose sinks see more than the set slew at SS on estimated wires gets
# a stronger buffer. Extraction adds about 10 ps to these wires, and sign-off
# limits clock slew to 60 ps at TT.
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  if {$worst > $leaf_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster $leaf_strong_buffer]
    incr upsized
  }
}
detailed_placement
puts "upsized $upsized leaf buffers over [format %.0f $leaf_slew_limit] ps"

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

# CLOCK GATES
# The fill enables come straight from the ports. A gate at the root of its
# subtree is clocked the depth of that subtree ahead of its flops, which leaves
# the enable short of the 600 ps port budget. The branch level below the
# gate's root buffer is therefore taken out where the subtree is compact,
# with a stronger root driving the leaves, and a delay cell on the gate's clock pin then moves its flops a
# little past the mean arrival of the free flops, because routing adds more
# to the long free tree than to the gate's short one. The latest free flop
# bounds the move.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [input_loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      set sinks [concat $sinks [tree_sinks [[[$iterm getInst] findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc arrivals {iterms} {
  return [lmap iterm $iterms {get_property [get_pins [$iterm getName /]] arrival_max_rise}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach gate $gates {
  set root_loads [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $root_loads] != 1 || ![is_buffer [[lindex $root_loads 0] getInst]]} {
    continue
  }
  set root [[lindex $root_loads 0] getInst]
  set root_net [[$root findITerm Y] getNet]

  # Only a compact subtree is flattened. One spread over a wide region, such
  # as a bus along the top's strip, keeps its branches.
  set xs {}
  set ys {}
  foreach iterm [input_loads $root_net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > [ord::microns_to_dbu [expr {2 * $clock_cluster_diameter}]]} {
    continue
  }
  set moved 0
  foreach iterm [input_loads $root_net] {
    set branch [$iterm getInst]
    if {![is_buffer $branch]} {
      continue
    }
    set branch_net [[$branch findITerm Y] getNet]
    if {$branch_net ne "NULL"} {
      foreach leaf [input_loads $branch_net] {
        $leaf disconnect
        $leaf connect $root_net
        incr moved
      }
    }
    odb::dbInst_destroy $branch
    if {$branch_net ne "NULL"} {
      odb::dbNet_destroy $branch_net
    }
  }
  $root swapMaster [[ord::get_db] findMaster $gate_root_buffer]
  puts "[$gate getName]: $moved leaves on [$root getName]"
}
detailed_placement
estimate_parasitics -placement

set free_arrivals {}
foreach leaf $leaf_buffers {
  set free_arrivals [concat $free_arrivals [arrivals [input_loads [[$leaf findITerm Y] getNet]]]]
}
set free_mean [mean $free_arrivals]
set free_latest [tcl::mathfunc::max {*}$free_arrivals]
# Every delay buffer is inserted before the trials, because insert_buffer
# refuses to run on estimated parasitics.
set gate_delays {}
set index 0
foreach gate $gates {
  if {![reaches_clock_pin [[$gate findITerm CLK] getNet]]} {
    continue
  }
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell [lindex $gate_delay_buffers 0] -load_pins [get_pins [[$gate findITerm CLK] getName /]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name gate_delay_$index -net_name gate_delay_clock_$index
  set delay_net [[$gate findITerm CLK] getNet]
  $delay_net setSigType CLOCK
  set gated_sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $gated_sinks] > 0} {
    lappend gate_delays [list $gate [[$delay_net getFirstOutput] getInst] $gated_sinks]
  }
  incr index
}
set best [dict create]
set fastest [dict create]
foreach master_name $gate_delay_buffers {
  foreach entry $gate_delays {
    [lindex $entry 1] swapMaster [[ord::get_db] findMaster $master_name]
  }
  estimate_parasitics -placement
  foreach entry $gate_delays {
    lassign $entry gate delay_buffer gated_sinks
    set gated [arrivals $gated_sinks]
    set error [expr {abs([mean $gated] - $free_mean - $gate_offset)}]
    set latest [tcl::mathfunc::max {*}$gated]
    set name [$gate getName]
    if {$latest <= $free_latest && (![dict exists $best $name] || $error < [lindex [dict get $best $name] 1])} {
      dict set best $name [list $master_name $error [mean $gated]]
    }
    if {![dict exists $fastest $name] || $latest < [lindex [dict get $fastest $name] 1]} {
      dict set fastest $name [list $master_name $latest [mean $gated]]
    }
  }
}
foreach entry $gate_delays {
  lassign $entry gate delay_buffer
  # A gate whose flops end past the free tree even so keeps the fastest cell.
  if {[dict exists $best [$gate getName]]} {
    lassign [dict get $best [$gate getName]] master_name error arrival
  } else {
    lassign [dict get $fastest [$gate getName]] master_name latest arrival
  }
  $delay_buffer swapMaster [[ord::get_db] findMaster $master_name]
  puts "[$gate getName]: flops at [format %.1f $arrival] ps with $master_name, free flops at [format %.1f $free_mean] ps"
}
detailed_placement

# REPORTS
# Timing repair follows in a session of its own, because repair_design in this
# session met a pin of a destroyed branch buffer and crashed.
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
report_design_area
write_checkpoint cts
