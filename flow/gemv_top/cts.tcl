source flow/corners.tcl
source scripts/clock_report.tcl
read_checkpoint place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port_net [[$block findBTerm clk] getNet]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A buffer of the tree, at a point given in um, driving a net of its own
proc place_clock_buffer {master_name name x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer between a load pin and its net, at the load
proc insert_before {iterm master_name name} {
  global block db
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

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
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$primary_vt]
    lappend gates $inst
  }
}

# H-TREE
# The trunk runs along the strip from a root below the clk pin, through a
# repeater halfway, to a branch buffer between each pair of banks and on to a
# bank buffer above each bank's clock pin, so that every bank sees the same
# wire and the same four stages.
set bank_pins {}
set bank_top 0.0
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    set box [$iterm getBBox]
    lappend bank_pins [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set bank_top [expr {max($bank_top, [microns [[$inst getBBox] yMax]])}]
  }
}
if {[llength $bank_pins] != 4} {
  error "found [llength $bank_pins] bank clock pins on the clk net, the top has 4"
}
set bank_pins [lsort -real -index 1 $bank_pins]
set bank_xs [lmap entry $bank_pins {lindex $entry 1}]

set clock_x [expr {([lindex $bank_xs 1] + [lindex $bank_xs 2]) / 2.0}]
set trunk_y [expr {$bank_top + $trunk_height}]
set bank_buffer_y [expr {$bank_top + $macro_halo + 0.6}]

set root [place_clock_buffer $trunk_root_buffer clock_root $clock_x $trunk_y $clock_port_net]
set port_loads {}
foreach iterm [$clock_port_net getITerms] {
  if {$iterm ne [$root findITerm A]} {
    $iterm disconnect
    lappend port_loads $iterm
  }
}
set root_net [[$root findITerm Y] getNet]

set trunk [list $root]
set bank_buffers {}
foreach side {0 1} {
  set branch_x [expr {([lindex $bank_xs [expr {2 * $side}]] + [lindex $bank_xs [expr {2 * $side + 1}]]) / 2.0}]
  set repeater [place_clock_buffer $trunk_branch_buffer clock_repeater_$side [expr {($clock_x + $branch_x) / 2.0}] $trunk_y $root_net]
  lappend trunk $repeater
  set branch [place_clock_buffer $trunk_branch_buffer clock_branch_$side $branch_x $trunk_y [[$repeater findITerm Y] getNet]]
  lappend trunk $branch
  foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lassign [lindex $bank_pins $index] pin x
    set bank_buffer [place_clock_buffer $trunk_bank_buffer clock_bank_$index $x $bank_buffer_y [[$branch findITerm Y] getNet]]
    lappend trunk [place_clock_buffer $region_buffer clock_early_$index [expr {$x + 2.0}] $bank_buffer_y [[$branch findITerm Y] getNet]]
    $pin connect [[$bank_buffer findITerm Y] getNet]
    lappend bank_buffers $bank_buffer
  }
}
set trunk [concat $trunk $bank_buffers]

# TRUNK RULE
# The trunk's long wires take double spacing. The leaf trees take no rule:
# the tree builder's default spacing rule on each of their roots covered the
# result FIFO's 32 gated roots, and 108 of the 192 nets named in
# top-backend-16's stalled markers carried it. Double width broke the kit's
# rectangles-only rule at every jog and via of the trunk (39 markers left
# after ten passes in top-backend-20).
create_ndr -name clock_trunk -spacing {*2}
foreach inst $trunk {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# TAPS
# Every other clk sink is given to the bank buffer nearest in x. Each bank
# buffer drives its bank's pin and one region buffer alone, so that the four
# carry the same load. The region buffer drives register taps and a gate tap,
# and the tree builder grows a leaf tree under each tap and under each gate.
set boundaries [list [expr {([lindex $bank_xs 0] + [lindex $bank_xs 1]) / 2.0}] $clock_x \
  [expr {([lindex $bank_xs 2] + [lindex $bank_xs 3]) / 2.0}]]
proc region_of {x} {
  global boundaries
  set region 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr region
    }
  }
  return $region
}

set register_sinks [dict create]
set gate_sinks [dict create]
foreach iterm $port_loads {
  if {[lsearch -exact $block_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set region [region_of [microns $x]]
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} {
    dict lappend gate_sinks $region $iterm
  } else {
    dict lappend register_sinks $region $iterm
  }
}

# A region's registers are split in halves across its longer side until each
# part spans at most tap_span, so that the tree builder sees compact groups and
# each part is balanced on its own.
proc split_by_span {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [split_by_span [lrange $sorted $middle end] $limit]]
}

# A tap stands halfway between its region buffer and the centre of its sinks.
proc halfway {x y located} {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $located {lindex $sink 1}]] / [llength $located]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $located {lindex $sink 2}]] / [llength $located]}]
  return [list [expr {($x + $centre_x) / 2.0}] [expr {($y + $centre_y) / 2.0}]]
}

# Repeaters at every feed_step along the way from the region buffer to a tap,
# because a star of long wires from one buffer was the slowest part of the tree
# on global routes. The input of the first is the tap's feed pin.
proc feed_chain {x y tap} {
  global feed_step tap_buffer block
  lassign [$tap getLocation] tap_x tap_y
  set tap_x [microns $tap_x]
  set tap_y [microns $tap_y]
  set count [expr {int((abs($tap_x - $x) + abs($tap_y - $y)) / $feed_step)}]
  set pin [$tap findITerm A]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set net [$pin getNet]
    $pin disconnect
    set repeater [place_clock_buffer $tap_buffer [$tap getName]_feed_$step \
      [expr {$x + $fraction * ($tap_x - $x)}] [expr {$y + $fraction * ($tap_y - $y)}] $net]
    $pin connect [[$repeater findITerm Y] getNet]
    set pin [$repeater findITerm A]
  }
  return $pin
}

proc locate {iterms} {
  set located {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $iterm [microns $x] [microns $y]]
  }
  return $located
}

set register_taps {}
set gate_taps {}
set tap_nets {}
set feed_pins [dict create]
set tap_regions [dict create]
foreach bank_buffer $bank_buffers index {0 1 2 3} {
  lassign [$bank_buffer getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set head [place_clock_buffer $region_buffer region_head_$index [expr {$x - 2.0}] $y [[$bank_buffer findITerm Y] getNet]]
  set region_net [[$head findITerm Y] getNet]
  if {[dict exists $register_sinks $index]} {
    set located [locate [dict get $register_sinks $index]]
    set part 0
    foreach group [split_by_span $located $tap_span] {
      lassign [halfway $x $y $group] tap_x tap_y
      set tap [place_clock_buffer $tap_buffer register_tap_${index}_$part $tap_x $tap_y $region_net]
      dict set feed_pins $tap [feed_chain $x $y $tap]
      dict set tap_regions $tap $index
      foreach sink $group {
        [lindex $sink 0] connect [[$tap findITerm Y] getNet]
      }
      lappend register_taps $tap
      lappend tap_nets [[[$tap findITerm Y] getNet] getName]
      incr part
    }
    puts "region $index: [llength $located] sinks on $part register taps"
  }
  if {[dict exists $gate_sinks $index]} {
    lassign [halfway $x $y [locate [dict get $gate_sinks $index]]] tap_x tap_y
    set tap [place_clock_buffer $tap_buffer gate_tap_$index $tap_x $tap_y $region_net]
    dict set feed_pins $tap [feed_chain $x $y $tap]
    dict set tap_regions $tap $index
    foreach iterm [dict get $gate_sinks $index] {
      $iterm connect [[$tap findITerm Y] getNet]
    }
    lappend gate_taps $tap
    lappend tap_nets [[[$tap findITerm Y] getNet] getName]
    puts "gate tap $index: [llength [dict get $gate_sinks $index]] gates"
  }
}
foreach gate $gates {
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tap_nets [[[$block findBTerm pclk] getNet] getName]
global_connect
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# LEAF TREES
clock_tree_synthesis -clk_nets [join $tap_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
global_connect
detailed_placement

# SRAMS ON THE TREE
proc reaches_clock_pin {net} {
  global clock_port_net
  for {set depth 0} {$depth < 64} {incr depth} {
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

set sram_copies {}
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $x $y]
  lassign [$leaf getLocation] leaf_x leaf_y
  set copy [place_clock_buffer [[$leaf getMaster] getName] sram_clock_buffer_$index \
    [microns $leaf_x] [microns $leaf_y] [[$leaf findITerm A] getNet]]
  $iterm connect [[$copy findITerm Y] getNet]
  lappend sram_copies [list $copy $leaf]
  incr index
}
global_connect
detailed_placement

# TIMING WITH THE TREE
# The tree is balanced on global routes. Its long wires came out twice as slow
# there as the placement estimate, and not by the same factor in every region.
set ::clock_tree_built 1
read_timing_setup
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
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
proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {arrival $iterm}]]
}

# LEAF DRIVE
# A leaf whose sinks see more than the set slew at SS gets a stronger buffer,
# because sign-off limits clock slew to 60 ps at TT.
set upsized 0
foreach inst $leaf_buffers {
  set worst 0.0
  foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
  }
  if {$worst > $leaf_slew_limit} {
    $inst swapMaster [$db findMaster $leaf_strong_buffer]
    incr upsized
  }
}
estimate_parasitics -global_routing
puts "upsized $upsized leaf buffers over [format %.0f $leaf_slew_limit] ps"

# Each SRAM's copy takes the size that brings it closest to the flops of the
# leaf that it copies.
set best [dict create]
foreach master_name $sram_clock_buffers {
  foreach entry $sram_copies {
    [lindex $entry 0] swapMaster [$db findMaster $master_name]
  }
  estimate_parasitics -global_routing
  foreach entry $sram_copies {
    lassign $entry copy leaf
    set error [expr {abs([mean_arrival [input_loads [[$copy findITerm Y] getNet]]] \
      - [mean_arrival [input_loads [[$leaf findITerm Y] getNet]]])}]
    if {![dict exists $best [$copy getName]] || $error < [lindex [dict get $best [$copy getName]] 1]} {
      dict set best [$copy getName] [list $master_name $error]
    }
  }
}
foreach entry $sram_copies {
  set copy [lindex $entry 0]
  lassign [dict get $best [$copy getName]] master_name error
  $copy swapMaster [$db findMaster $master_name]
  puts "[$copy getName] $master_name, [format %.1f $error] ps from its leaf"
}

# BALANCE TO THE BANKS
# The bank's Liberty gives the latency from its clk pin to its own registers.
# The top's registers are set that far after the bank pins, so that paths
# between the levels see the same clock at both ends.
set bank_liberty [format [lindex $block_corner_liberty 0] slow]
set handle [open $bank_liberty]
set liberty_text [read $handle]
close $handle
if {![regexp {pin\s*\(\s*"?clk"?\s*\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $liberty_text -> bank_latency]} {
  error "$bank_liberty gives no max_clock_tree_path on clk"
}

# The flat arrival of a bank's registers is its pin's arrival and the latency
# from the Liberty, which the shared report leaves out.
proc report_flat_clock {name} {
  global bank_pins bank_latency bank_pin_budget out_dir
  set bank_flat {}
  foreach entry $bank_pins {
    lappend bank_flat [expr {[arrival [lindex $entry 0]] + $bank_latency}]
  }
  set top {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match gemv_bank* $cell] && ![string match ICG* $cell]} {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set pin_arrival [get_property [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0] arrival_max_rise]
  set all [concat $top $bank_flat]
  set line [format "%-12s top sinks %.1f to %.1f ps (mean %.1f), bank pins plus latency %.1f to %.1f ps, latest %.1f ps from the clk pin, spread %.1f ps" \
    $name [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] \
    [tcl::mathfunc::min {*}$bank_flat] [tcl::mathfunc::max {*}$bank_flat] \
    [expr {[tcl::mathfunc::max {*}$all] - $pin_arrival}] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set bank_from_pin [lmap entry $bank_pins {expr {[arrival [lindex $entry 0]] - $pin_arrival}}]
  set bank_line [format "%-12s bank pins %.1f to %.1f ps from the clk pin (budget %.1f)" $name \
    [tcl::mathfunc::min {*}$bank_from_pin] [tcl::mathfunc::max {*}$bank_from_pin] $bank_pin_budget]
  puts $line
  puts $bank_line
  set handle [open $out_dir/reports/$name.clock.txt a]
  puts $handle $line
  puts $handle $bank_line
  close $handle
}

# Delay cells go in front of a control pin until the mean arrival at its
# sinks comes within a coarse step of the target, then one more cell takes the
# size that comes closest. Each round is routed again incrementally.
set delay_count 0
proc delay_groups {groups target} {
  global delay_count delay_rounds delay_coarse_step delay_coarse_buffer delay_fine_step delay_fine_buffers db
  for {set round 0} {$round < $delay_rounds} {incr round} {
    set added 0
    global_route -start_incremental
    foreach group $groups {
      lassign $group control sinks
      if {$target - [mean_arrival $sinks] > $delay_coarse_step} {
        insert_before $control $delay_coarse_buffer clock_delay_$delay_count
        incr delay_count
        incr added
      }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {$added == 0} {
      break
    }
  }

  set trials {}
  global_route -start_incremental
  foreach group $groups {
    lassign $group control sinks
    if {$target - [mean_arrival $sinks] > $delay_fine_step} {
      lappend trials [list [insert_before $control [lindex $delay_fine_buffers 0] clock_delay_$delay_count] $sinks]
      incr delay_count
    }
  }
  global_route -end_incremental -allow_congestion
  set best [dict create]
  foreach master_name $delay_fine_buffers {
    foreach entry $trials {
      [lindex $entry 0] swapMaster [$db findMaster $master_name]
    }
    estimate_parasitics -global_routing
    foreach entry $trials {
      lassign $entry buffer sinks
      set error [expr {abs($target - [mean_arrival $sinks])}]
      if {![dict exists $best [$buffer getName]] || $error < [lindex [dict get $best [$buffer getName]] 1]} {
        dict set best [$buffer getName] [list $master_name $error]
      }
    }
  }
  foreach entry $trials {
    set buffer [lindex $entry 0]
    $buffer swapMaster [$db findMaster [lindex [dict get $best [$buffer getName]] 0]]
  }
  estimate_parasitics -global_routing
}

set groups {}
foreach tap $register_taps {
  lappend groups [list [$tap findITerm A] [tree_sinks [[$tap findITerm Y] getNet]]]
}
foreach gate $gates {
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] > 0} {
    lappend groups [list [$gate findITerm CLK] $sinks]
  }
}

# A tap whose flops end past the target with no delay at all, such as one far
# down the west column, takes its clock one stage earlier, from the early
# buffer beside its bank buffer. Every bank buffer has one, used or not, so
# that the branches keep the same load.
proc flops_below {net} {
  set flops {}
  foreach iterm [tree_sinks $net] {
    if {[lsearch -exact $::gates [$iterm getInst]] >= 0} {
      set flops [concat $flops [flops_below [[[$iterm getInst] findITerm GCLK] getNet]]]
    } else {
      lappend flops $iterm
    }
  }
  return $flops
}

set target [expr {[mean [lmap entry $bank_pins {arrival [lindex $entry 0]}]] + $bank_latency}]
set early 0
global_route -start_incremental
foreach tap [concat $register_taps $gate_taps] {
  if {[mean_arrival [flops_below [[$tap findITerm Y] getNet]]] > $target} {
    set pin [dict get $feed_pins $tap]
    $pin disconnect
    $pin connect [[[$block findInst clock_early_[dict get $tap_regions $tap]] findITerm Y] getNet]
    incr early
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "$early taps take their clock from an early buffer"

# The two halves of the trunk route differently around the strip's logic, so
# the earlier bank pins are delayed to the latest one, with their regions.
# The bank pins also move later together where an early tap still ends past
# the target, as far as their own budget allows, so that the bank's registers
# meet the top's.
set latest_tap 0.0
foreach tap [concat $register_taps $gate_taps] {
  set latest_tap [expr {max($latest_tap, [mean_arrival [flops_below [[$tap findITerm Y] getNet]]])}]
}
set pin_arrival [get_property [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0] arrival_max_rise]
set bank_target [tcl::mathfunc::max {*}[lmap entry $bank_pins {arrival [lindex $entry 0]}]]
set bank_target [expr {max($bank_target, min($latest_tap - $bank_latency, $pin_arrival + $bank_pin_budget - $bank_pin_margin))}]
set bank_groups {}
foreach buffer $bank_buffers entry $bank_pins {
  lappend bank_groups [list [$buffer findITerm A] [list [lindex $entry 0]]]
}
delay_groups $bank_groups $bank_target

# Where some group still ends later than the banks' registers with no delay,
# the top is balanced to that group, because sign-off holds the top's port
# registers close to their own mean.
set bank_arrival [mean [lmap entry $bank_pins {arrival [lindex $entry 0]}]]
set target [expr {$bank_arrival + $bank_latency}]
foreach group $groups {
  set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
}
puts [format "bank pins at %.1f ps, bank latency %.1f ps from the Liberty, target %.1f ps" \
  $bank_arrival $bank_latency $target]
delay_groups $groups $target
puts "inserted $delay_count delay cells"
estimate_parasitics -global_routing
foreach group $groups {
  lassign $group control sinks
  set arrivals [lmap iterm $sinks {arrival $iterm}]
  puts [format "%-48s %4d flops, %.1f to %.1f ps, mean %.1f" [[$control getInst] getName] [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
report_corner_timing cts_tree
report_clock_tree cts_tree
report_flat_clock cts_tree
global_connect
detailed_placement
check_placement -verbose

# REPORTS
# Timing repair follows in a stage of its own, on the placement estimate as in
# the bank, so these figures are on that estimate too.
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
report_flat_clock cts
check_constraints cts
report_design_area
write_checkpoint cts
