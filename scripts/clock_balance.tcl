# CLOCK BALANCE ON ROUTED WIRES
# The top's tree is balanced by its cts stage on a global route of its own.
# The stage's repair, the later global route and detailed routing route the
# tree's long wires differently: on top-backend-3 the bank pins moved by up
# to 60 ps and the top's register groups spread over 80 ps. The eco stage
# calls balance_clock_tree on the extracted wires of the routed database,
# before its repair, to set every group again:
#
# * a leaf buffer whose register pins see more than the leaf slew limit at
#   SS shares its sinks with a copy of itself;
# * the bank pins go to one arrival, as early as their chains of delay cells
#   allow and never past the bank pin budget less its margin;
# * every register tap and every clock gate goes to the bank pins plus the
#   bank's own latency from its Liberty, so that paths between the levels
#   and between the top's groups see one clock.
#
# A group that is early takes coarse delay cells in front of its control pin
# and then one fine cell of the best size; a group that is late loses the
# delay cells nearest its control pin. New cells stand at the pin that they
# drive, so their nets are short; the eco stage legalizes and routes them.
# Groups whose chains cannot reach the target stay as they are and show in
# the report, reports/STAGE.clock_balance.txt.
#
# Reads from the level's settings: clock_balance_stages, bank_pin_budget,
# bank_pin_margin, block_masters, block_corner_liberty, leaf_slew_limit,
# delay_coarse_buffer, delay_coarse_step, delay_fine_buffers,
# delay_fine_step, delay_rounds.

proc balance_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc balance_is_delay {inst} {
  return [regexp {^clock_(delay|balance)_} [$inst getName]]
}

# Register and macro clock pins below a net, through buffers only
proc balance_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_buffer $inst]} {
      set sinks [concat $sinks [balance_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

proc balance_mean {iterms} {
  set values [lmap iterm $iterms {balance_arrival $iterm}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The delay cells in front of a control pin, nearest first
proc balance_chain {control} {
  set chain {}
  set net [$control getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![balance_is_delay [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Earliest mean arrival that the group can reach with its chain removed
proc balance_earliest {group} {
  lassign $group control sinks
  set chain [balance_chain $control]
  set mean [balance_mean $sinks]
  if {[llength $chain] == 0} {
    return $mean
  }
  set first [[lindex $chain end] findITerm A]
  return [expr {$mean - ([balance_arrival $control] - [balance_arrival $first])}]
}

proc balance_insert {control master_name} {
  global balance_count balance_stage
  set block [ord::get_db_block]
  set name clock_balance_${balance_stage}_$balance_count
  incr balance_count
  set net [$control getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $control disconnect
  $control connect $output
  lassign [[$control getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The delay cell nearest the control pin leaves the chain.
proc balance_remove {control} {
  set inst [lindex [balance_chain $control] 0]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A leaf buffer whose register pins see more than the slew limit at SS
# shares its sinks with a copy of itself: the sinks are halved along the
# longer side of their box, and the copy stands at the centre of its half.
# Leaves under the clock gates are built by the tree builder without the cts
# stage's upsizing, and one of them spanned 78 um with 198 ps of slew.
proc balance_split_leaves {limit} {
  global balance_count balance_stage
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![balance_is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set located {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [balance_is_buffer [$iterm getInst]]} {
        continue
      }
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend located [list $iterm $x $y]
    }
    if {$worst <= $limit || [llength $located] < 4} {
      continue
    }
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $located]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name clock_split_${balance_stage}_$balance_count
    incr balance_count
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach entry $half {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 1}]] / [llength $half]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 2}]] / [llength $half]}]
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    puts [format "%-12s split %s: %d sinks, %.1f ps at SS" $balance_stage [$inst getName] [llength $located] $worst]
    incr split
  }
  return $split
}

# Brings each group's mean arrival to the target, coarse cells first, then a
# removal where a group is late, then one fine cell of the best size.
proc balance_groups {groups target} {
  global delay_coarse_buffer delay_coarse_step delay_fine_buffers delay_fine_step delay_rounds
  set moved 0
  for {set round 0} {$round < $delay_rounds} {incr round} {
    set changed 0
    foreach group $groups {
      lassign $group control sinks
      set error [expr {$target - [balance_mean $sinks]}]
      if {$error > $delay_coarse_step} {
        balance_insert $control $delay_coarse_buffer
        incr changed
      } elseif {$error < -$delay_fine_step && [llength [balance_chain $control]] > 0} {
        balance_remove $control
        incr changed
      }
    }
    incr moved $changed
    if {$changed == 0} {
      break
    }
  }
  set trials {}
  foreach group $groups {
    lassign $group control sinks
    if {$target - [balance_mean $sinks] > $delay_fine_step} {
      lappend trials [list [balance_insert $control [lindex $delay_fine_buffers 0]] $sinks]
      incr moved
    }
  }
  set best [dict create]
  foreach master_name $delay_fine_buffers {
    foreach entry $trials {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master_name]
    }
    foreach entry $trials {
      lassign $entry buffer sinks
      set error [expr {abs($target - [balance_mean $sinks])}]
      if {![dict exists $best [$buffer getName]] || $error < [lindex [dict get $best [$buffer getName]] 1]} {
        dict set best [$buffer getName] [list $master_name $error]
      }
    }
  }
  foreach entry $trials {
    set buffer [lindex $entry 0]
    $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $best [$buffer getName]] 0]]
  }
  return $moved
}

proc balance_report {stage groups bank_groups target bank_target pin_arrival} {
  global out_dir
  set handle [open $out_dir/reports/$stage.clock_balance.txt w]
  puts $handle [format "target: bank pins %.1f ps, top groups %.1f ps from the clk pin" \
    [expr {$bank_target - $pin_arrival}] [expr {$target - $pin_arrival}]]
  set worst 0.0
  foreach group [concat $bank_groups $groups] {
    lassign $group control sinks
    set arrivals [lmap iterm $sinks {balance_arrival $iterm}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set goal [expr {[lsearch -exact $bank_groups $group] >= 0 ? $bank_target : $target}]
    set worst [expr {max($worst, abs($mean - $goal))}]
    puts $handle [format "%-56s %4d sinks %7.1f to %7.1f ps, mean %7.1f, off %+6.1f, %d delay cells" \
      [[$control getInst] getName]/[[$control getMTerm] getName] [llength $sinks] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $pin_arrival}] [expr {[tcl::mathfunc::max {*}$arrivals] - $pin_arrival}] \
      [expr {$mean - $pin_arrival}] [expr {$mean - $goal}] [llength [balance_chain $control]]]
  }
  close $handle
  return $worst
}

proc balance_clock_tree {stage} {
  global clock_balance_stages
  if {[lsearch -exact $clock_balance_stages $stage] < 0} {
    puts "$stage clock balance not run at this stage"
    return
  }
  global block_masters block_corner_liberty bank_pin_budget bank_pin_margin
  global balance_count balance_stage leaf_slew_limit
  set balance_stage $stage
  set balance_count 0
  set block [ord::get_db_block]

  # The bank's latency from its clk pin to its registers, from its Liberty
  set bank_liberty [format [lindex $block_corner_liberty 0] slow]
  set handle [open $bank_liberty]
  set liberty_text [read $handle]
  close $handle
  if {![regexp {pin\s*\(\s*"?clk"?\s*\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $liberty_text -> bank_latency]} {
    error "$bank_liberty gives no max_clock_tree_path on clk"
  }

  # Groups: each bank pin behind its bank buffer, each register tap and each
  # clock gate. SRAM clock buffers copy a leaf and move with its tap.
  set split [balance_split_leaves $leaf_slew_limit]

  set bank_groups {}
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $block_masters $master] >= 0} {
      set pin [$inst findITerm clk]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "the clk pin of $name has no driver"
      }
      lappend bank_groups [list [[$driver getInst] findITerm A] [list $pin]]
    } elseif {[regexp {^register_tap_\d+_\d+$} $name]} {
      lappend groups [list [$inst findITerm A] [balance_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set sinks [balance_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks] > 0} {
        lappend groups [list [$inst findITerm CLK] $sinks]
      }
    }
  }
  if {[llength $bank_groups] != 4} {
    error "found [llength $bank_groups] bank clock pins, the top has 4"
  }
  set root_input [[[$block findInst clock_root] findITerm A] getName /]
  set pin_arrival [get_property [get_pins $root_input] arrival_max_rise]

  # Bank pins as early as their chains allow, all at one arrival, within
  # their budget; the top's groups at the bank pins plus the bank's latency,
  # or at the latest group that cannot come earlier where that is later.
  set bank_earliest [tcl::mathfunc::max {*}[lmap group $bank_groups {balance_earliest $group}]]
  set top_earliest [tcl::mathfunc::max {*}[lmap group $groups {balance_earliest $group}]]
  set bank_limit [expr {$pin_arrival + $bank_pin_budget - $bank_pin_margin}]
  set bank_target [expr {min($bank_limit, max($bank_earliest, $top_earliest - $bank_latency))}]
  set bank_moved [balance_groups $bank_groups $bank_target]
  set bank_mean [expr {[tcl::mathop::+ {*}[lmap group $bank_groups {balance_mean [lindex $group 1]}]] / 4.0}]
  set target [expr {$bank_mean + $bank_latency}]
  set moved [balance_groups $groups $target]
  set worst [balance_report $stage $groups $bank_groups $target $bank_target $pin_arrival]
  puts [format "%-12s clock balance: bank pins %.1f ps (earliest %.1f), top groups %.1f ps (latest fixed %.1f), %d leaves split, %d + %d delay cells changed, worst group %.1f ps off" \
    $stage [expr {$bank_mean - $pin_arrival}] [expr {$bank_earliest - $pin_arrival}] \
    [expr {$target - $pin_arrival}] [expr {$top_earliest - $pin_arrival}] $split $bank_moved $moved $worst]
}
