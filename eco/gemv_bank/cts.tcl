source flow/cts.tcl

# GATED LEAVES
# The base script flattens a compact gate subtree onto the gate's root
# buffer. The base bank's gated subtrees end in leaf buffers, but the final
# bank's holding gates had their 96 to 103 flops hung on the root buffer
# itself, and final-bank-12's sign-off read up to 186.8 ps of clock slew at
# TT there (375 pins over the 60 ps limit). A root net with more than twice
# the cluster size of register pins is split again: its pins are halved
# along the longer side of their box until each group has at most the
# cluster size, and each group gets a leaf buffer at its centre. The scale
# store's rows (32 to 35 flops) stay on their roots.
proc split_by_location {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_location $low $size] [split_by_location $high $size]]
}
set leaf_index 0
foreach gate $gates {
  set root_loads [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $root_loads] != 1 || ![is_buffer [[lindex $root_loads 0] getInst]]} {
    continue
  }
  set root_net [[[[lindex $root_loads 0] getInst] findITerm Y] getNet]
  set registers {}
  foreach iterm [input_loads $root_net] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] <= 2 * $clock_cluster_size} {
    continue
  }
  set groups [split_by_location $registers $clock_cluster_size]
  foreach group $groups {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend pins {*}[get_pins [$iterm getName /]]
    }
    insert_buffer -buffer_cell $leaf_strong_buffer -load_pins $pins \
      -buffer_name gate_leaf_$leaf_index -net_name gate_leaf_clock_$leaf_index
    set leaf [[[[lindex $group 0] getNet] getFirstOutput] getInst]
    $leaf setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    [[$leaf findITerm Y] getNet] setSigType CLOCK
    incr leaf_index
  }
  puts "[$gate getName]: [llength $registers] flops on [llength $groups] leaf buffers"
}
detailed_placement

# LATENCY PADDING
# The tree builder pads the register tree and the gates' tree with delay
# buffers to meet its own estimate of the gated subtrees, which the base
# script then flattens and delays on their own. In final-bank-8 the 18 pads
# put 83 ps before the register tree's root and up to 60 ps before the gates,
# so they are taken out here. The pad on the clk pin's net stays, because the
# pin's net would otherwise run 107 um to the root.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq $clock_port_net} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "took out $removed latency pads"

# SRAM CLOCK PINS
# A copy of a leaf starts at its leaf, up to 65 um from the macro's clock
# pin, which put that pin 53 ps after the copy's output. The copies now stand
# beside their pins and take their size again.
foreach entry $sram_copies {
  set copy [lindex $entry 0]
  foreach iterm [input_loads [[$copy findITerm Y] getNet]] {
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
  }
}
detailed_placement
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
  puts "[$copy getName] $master_name beside its pin, [format %.1f $error] ps from its leaf"
}
detailed_placement

# GATE TAPS
# Without the pads the gates' flops no longer meet the free flops with the
# delay cell alone. Each gate's delay cell may take its clock from up to
# gate_tap_levels buffers higher in the gates' tree, and the tap and cell
# that bring its flops closest to the free flops' mean plus the offset win,
# with its latest flop no later than the latest free flop.
estimate_parasitics -placement
set free_arrivals {}
foreach leaf $leaf_buffers {
  set free_arrivals [concat $free_arrivals [arrivals [input_loads [[$leaf findITerm Y] getNet]]]]
}
set free_mean [mean $free_arrivals]
set free_latest [tcl::mathfunc::max {*}$free_arrivals]

set taps [dict create]
foreach entry $gate_delays {
  lassign $entry gate delay_buffer
  set net [[$delay_buffer findITerm A] getNet]
  set nets [list $net]
  for {set level 0} {$level < $gate_tap_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq $clock_port_net} {
      break
    }
    lappend nets $net
  }
  dict set taps [$gate getName] $nets
}

proc connect_taps {level} {
  global gate_delays taps
  foreach entry $gate_delays {
    lassign $entry gate delay_buffer
    set nets [dict get $taps [$gate getName]]
    set net [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
    set input [$delay_buffer findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
}

set best [dict create]
set fastest [dict create]
for {set level 0} {$level <= $gate_tap_levels} {incr level} {
  connect_taps $level
  foreach master_name $gate_delay_buffers {
    foreach entry $gate_delays {
      [lindex $entry 1] swapMaster [[ord::get_db] findMaster $master_name]
    }
    estimate_parasitics -placement
    foreach entry $gate_delays {
      lassign $entry gate delay_buffer gated_sinks
      set name [$gate getName]
      if {$level >= [llength [dict get $taps $name]]} {
        continue
      }
      set gated [arrivals $gated_sinks]
      set error [expr {abs([mean $gated] - $free_mean - $gate_offset)}]
      set latest [tcl::mathfunc::max {*}$gated]
      set choice [list $level $master_name $error [mean $gated] $latest]
      if {$latest <= $free_latest && (![dict exists $best $name] || $error < [lindex [dict get $best $name] 2])} {
        dict set best $name $choice
      }
      if {![dict exists $fastest $name] || $latest < [lindex [dict get $fastest $name] 4]} {
        dict set fastest $name $choice
      }
    }
  }
}
foreach entry $gate_delays {
  lassign $entry gate delay_buffer
  set name [$gate getName]
  set choice [expr {[dict exists $best $name] ? [dict get $best $name] : [dict get $fastest $name]}]
  lassign $choice level master_name error arrival latest
  set input [$delay_buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $taps $name] $level]
  $delay_buffer swapMaster [[ord::get_db] findMaster $master_name]
  puts "$name: $level levels up with $master_name, flops at [format %.1f $arrival] to [format %.1f $latest] ps, free flops at [format %.1f $free_mean] to [format %.1f $free_latest] ps"
}
detailed_placement

# EARLY LAUNCH
# The tree builder gives every register the same arrival. In the final
# bank a few registers, such as the lane's step select, start hundreds of
# failing paths while their own inputs have hundreds of ps to spare, so
# their clock pins move up the tree past their leaf buffers. Paths within
# the window count as failing, because the placement estimate here reads
# the lane's paths about that much better than global routing does.
estimate_parasitics -placement
set launch_insts {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $early_launch_window] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $launch_insts $inst] < 0} {
    lappend launch_insts $inst
  }
}

proc input_slack {inst} {
  set slack 1e30
  foreach term {D SI} {
    set pin [get_pins [[$inst findITerm $term] getName /]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Registers under one branch buffer share a buffer of their own at their
# centre, fed from the branch buffer's input, so that the upper net takes
# one more load and not a wire to every register.
set early_groups [dict create]
foreach inst $launch_insts {
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins [$clock_pin getName /]] arrival_max_rise]
  set slack [input_slack $inst]
  set net [$clock_pin getNet]
  set target NULL
  for {set level 0} {$level < $early_launch_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$level == 0} {
      set branch [[$input getNet] getName]
    }
    set gain [expr {$arrival - [get_property [get_pins [$input getName /]] arrival_max_rise]}]
    if {$gain + $early_launch_reserve > $slack} {
      break
    }
    set net [$input getNet]
    set target $net
    set target_gain $gain
  }
  if {$target eq "NULL"} {
    continue
  }
  dict lappend early_groups [list [$target getName] $branch] [list $clock_pin $target_gain $slack]
}

set moved 0
set index 0
dict for {key members} $early_groups {
  set target [$block findNet [lindex $key 0]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_launch_buffer] early_launch_$index]
  set early_net [odb::dbNet_create $block early_launch_clock_$index]
  $early_net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $early_net
  set x 0
  set y 0
  foreach member $members {
    lassign $member clock_pin gain slack
    lassign [[$clock_pin getInst] getLocation] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    $clock_pin disconnect
    $clock_pin connect $early_net
    puts "early launch [[$clock_pin getInst] getName]: from [$target getName] through early_launch_$index, input slack [format %.1f $slack] ps"
    incr moved
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "early launch: $moved of [llength $launch_insts] launching registers moved, on $index buffers"

# REPORTS
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
write_checkpoint cts
