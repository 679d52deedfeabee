# LOCKED ECO ROUNDS
# Only new cells move in legalization, and only nets whose pins changed are
# routed again. The locked cells are kept by name: a delay cell that the
# round takes out is destroyed while it is locked, and setting the status of
# a destroyed instance through its old handle writes into the freed slot of
# the instance table. On top-backend-24 that left live instances on the
# table's free list in the database written after the swap stage: the next
# sessions gave new cells the slots of live ones (DRT-0297, "inst ... not
# found in db"), and filler placement looped in the name table.
proc eco_lock {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc eco_route_touched {locked pins_before label} {
  global block touched_nets droute_end_iteration
  global_connect
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set touched_nets {}
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    lappend touched_nets $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "[format %-12s $label] [llength $touched_nets] nets routed again"
  if {[llength $touched_nets] > 0 && [route_eco 8 $droute_end_iteration] > 0} {
    write_checkpoint ${label}_failed
    error "the $label route ended with violations, see reports/eco.drc.rpt"
  }
}

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 44.4 ps of their mean
# clock arrival. On top-backend-22 the fill bus registers were 73 ps late at
# sign-off: one buffer of their gate's tree drove 12 leaves over 75 um, and
# the eco stage's full reroute had moved the group 66 ps after its balance.
# Each round splits such buffers, moves delay cells on the extracted
# arrivals, and routes and extracts the edits before the next round reads
# them.

# Registers that capture from an input or launch to an output
proc port_clock_sinks {clock_name} {
  global block_masters
  set in_clock [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $clock_name]] {
    dict set in_clock [get_full_name $cell] 1
  }
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [dict exists $in_clock [get_full_name $cell]]} {
      dict set names [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 100000] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [dict exists $in_clock [get_full_name $cell]]} {
      dict set names [get_full_name $cell] 1
    }
  }
  set sinks {}
  foreach name [dict keys $names] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      error "port register $name has no CLK pin"
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Register tap or clock gate above a sink, and the buffers on the way
proc port_clock_group {sink} {
  set buffers {}
  set net [$sink getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $buffers]
    }
    set inst [$driver getInst]
    if {[regexp {^register_tap_\d+_\d+$} [$inst getName]]} {
      return [list [$inst findITerm A] $buffers]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst findITerm CLK] $buffers]
    }
    if {![balance_is_buffer $inst]} {
      return [list "" $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc port_clock_spread {sinks} {
  set arrivals [lmap sink $sinks {balance_arrival $sink}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  return [list $mean [expr {$latest - $mean}] [expr {$mean - $earliest}] \
    [lindex $sinks [lsearch -exact $arrivals $latest]] [lindex $sinks [lsearch -exact $arrivals $earliest]]]
}

# Slow tree buffers above port registers
proc port_clock_split {sinks limit} {
  global balance_count balance_stage port_split_waiting
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach sink $sinks {
    foreach inst [lindex [port_clock_group $sink] 1] {
      dict set buffers [$inst getName] $inst
    }
  }
  set split 0
  dict for {name inst} $buffers {
    set net [[$inst findITerm Y] getNet]
    set located {}
    set worst 0.0
    set has_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[balance_is_buffer [$iterm getInst]]} {
        set has_buffer 1
      }
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend located [list $iterm $x $y]
    }
    if {!$has_buffer || $worst <= $limit || [llength $located] < 4} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set origin [expr {$axis == 1 ? $origin_x : $origin_y}]
    set sorted [lsort -integer -index $axis $located]
    set lower [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
    set upper [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set mid_lower [expr {[tcl::mathop::+ {*}[lmap entry $lower {lindex $entry $axis}]] / double([llength $lower])}]
    set mid_upper [expr {[tcl::mathop::+ {*}[lmap entry $upper {lindex $entry $axis}]] / double([llength $upper])}]
    set half [expr {abs($mid_upper - $origin) >= abs($mid_lower - $origin) ? $upper : $lower}]
    set copy_name clock_split_${balance_stage}_$balance_count
    incr balance_count
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set output [odb::dbNet_create $block ${copy_name}_clock]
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
    puts [format "%-12s split %s: %d sinks, %.1f ps at SS, %d to the copy" $balance_stage $name [llength $located] $worst [llength $half]]
    incr split
    foreach sink $sinks {
      if {[lsearch -exact [lindex [port_clock_group $sink] 1] $inst] >= 0 || \
          [lsearch -exact [lindex [port_clock_group $sink] 1] $copy] >= 0} {
        dict set port_split_waiting $sink 1
      }
    }
  }
  return $split
}

# Delay cells by the arrivals read before the round
# A late register loses a delay cell at its leaf buffer or its group, and an
# early one takes a fine cell at its group where the group's latest register
# stays inside the window, else at its leaf. A register under a pin that
# moved waits for the next round, since a changed net has no wires until it
# is routed.
proc port_clock_balance {sinks arrival window} {
  global balance_stage delay_fine_buffers delay_fine_step port_split_waiting
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / double([dict size $arrival])}]
  set group_latest [dict create]
  set place [dict create]
  foreach sink $sinks {
    set value [dict get $arrival $sink]
    lassign [port_clock_group $sink] control buffers
    set leaf [expr {[llength $buffers] > 0 ? [[lindex $buffers 0] findITerm A] : ""}]
    dict set place $sink [list $control $leaf]
    if {$control ne "" && (![dict exists $group_latest $control] || [dict get $group_latest $control] < $value)} {
      dict set group_latest $control $value
    }
  }
  set below [dict create]
  foreach sink $sinks {
    foreach pin [dict get $place $sink] {
      if {$pin ne ""} {
        dict lappend below $pin $sink
      }
    }
  }
  set moved [dict create]
  set waiting $port_split_waiting
  set edits 0
  foreach sink [lsort -command [list port_clock_later $arrival] $sinks] {
    set value [dict get $arrival $sink]
    if {$value - $mean <= $window} {
      break
    }
    if {[dict exists $waiting $sink]} {
      continue
    }
    lassign [dict get $place $sink] control leaf
    foreach pin [list $leaf $control] {
      if {$pin eq "" || [dict exists $moved $pin] || [llength [balance_chain $pin]] == 0} {
        continue
      }
      balance_remove $pin
      dict set moved $pin 1
      foreach other [dict get $below $pin] {
        dict set waiting $other 1
      }
      puts [format "%-12s port clock: %s late by %.1f ps, a delay cell off %s/%s" $balance_stage \
        [[$sink getInst] getName] [expr {$value - $mean}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
      incr edits
      break
    }
  }
  foreach sink [lreverse [lsort -command [list port_clock_later $arrival] $sinks]] {
    set value [dict get $arrival $sink]
    if {$mean - $value <= $window} {
      break
    }
    if {[dict exists $waiting $sink]} {
      continue
    }
    lassign [dict get $place $sink] control leaf
    set pin $leaf
    if {$control ne "" && [dict get $group_latest $control] + $delay_fine_step - $mean <= $window} {
      set pin $control
    }
    if {$pin eq "" || [dict exists $moved $pin]} {
      continue
    }
    balance_insert $pin [lindex $delay_fine_buffers 0]
    dict set moved $pin 1
    foreach other [dict get $below $pin] {
      dict set waiting $other 1
    }
    puts [format "%-12s port clock: %s early by %.1f ps, a delay cell onto %s/%s" $balance_stage \
      [[$sink getInst] getName] [expr {$mean - $value}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
    incr edits
  }
  return $edits
}

proc port_clock_later {arrival a b} {
  return [expr {[dict get $arrival $a] < [dict get $arrival $b] ? 1 : ([dict get $arrival $a] > [dict get $arrival $b] ? -1 : 0)}]
}

proc port_clock_report {label sinks} {
  global port_window
  lassign [port_clock_spread $sinks] mean late early latest earliest
  puts [format "%-12s port clock: %d registers, mean %.1f ps, latest %+.1f ps (%s), earliest %+.1f ps (%s), window %.1f ps" \
    $label [llength $sinks] $mean $late [[$latest getInst] getName] [expr {-$early}] [[$earliest getInst] getName] $port_window]
  return [expr {max($late, $early)}]
}
