# THRESHOLD SWAPS ON THE ROUTED DATABASE
# A cell and its twins of the other thresholds have one footprint and the
# same pin shapes, so a swap keeps every wire and the extraction stays valid.
# Towards SLVT: the cell with the largest delay on each path that misses the
# setup target at SS, one a path and round, and each driver whose output
# slew at SS is over the slew target. A swap that takes the worst hold slack
# at FF under the hold floor is undone and not tried again. Towards RVT: the
# cell with the smallest delay on each path that misses the hold floor at
# FF, where the worst setup slack at SS stays at its target.
# Reads dont_use_cells, and the scenes slow and fast.

# The SLVT twin (faster 1), or the next slower one (faster 0) of SL, L, R
proc vt_twin {inst {faster 1}} {
  global dont_use_cells
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {$faster ? 0 : [lsearch -exact $order $vt] + 1}]
  if {$index >= [llength $order] || [lindex $order $index] eq $vt} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $order $index]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc vt_worst {scene type} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $type]]
}

# Swaps the instance unless the worst hold slack at FF falls under the
# floor; returns 1 when the swap stands.
proc vt_try {inst hold_floor} {
  global vt_tried vt_swapped
  set name [get_full_name $inst]
  dict set vt_tried $name 1
  set twin [vt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set old [get_lib_cells -quiet */[get_property $inst ref_name]]
  set hold_before [vt_worst fast min]
  replace_cell $inst $twin
  set hold_after [vt_worst fast min]
  if {$hold_after < $hold_floor && $hold_after < $hold_before} {
    replace_cell $inst [lindex $old 0]
    return 0
  }
  lappend vt_swapped "$name [get_property [lindex $old 0] name] [get_property $twin name]"
  return 1
}

# Paths to every endpoint, or only to the pins given
proc vt_swap_setup {setup_target hold_floor rounds {to_pins {}}} {
  global vt_tried
  set to [expr {[llength $to_pins] ? [list -to $to_pins] : {}}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_target {*}$to]
    if {![llength $paths]} {
      break
    }
    # The paths are read in full before any swap, since a swap updates the
    # timing under them.
    set candidates {}
    set open_cells 0
    foreach path $paths {
      set best ""
      set best_delay -1.0
      set previous_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
          set inst [get_cells -quiet -of_objects $pin]
          if {$inst ne "" && ![dict exists $vt_tried [get_full_name $inst]] && [vt_twin $inst] ne ""} {
            incr open_cells
            set delay [expr {$arrival - $previous_arrival}]
            if {$delay > $best_delay} {
              set best [get_full_name $inst]
              set best_delay $delay
            }
          }
        }
        set previous_arrival $arrival
      }
      if {$best ne "" && [lsearch -exact $candidates $best] < 0} {
        lappend candidates $best
      }
    }
    set path_count [llength $paths]
    set swaps 0
    foreach name $candidates {
      incr swaps [vt_try [get_cells $name] $hold_floor]
    }
    puts [format "vt swap      round %d: %d paths under %.1f ps, %d swaps, setup %.1f ps, hold %.1f ps at FF" \
      $round $path_count $setup_target $swaps [vt_worst slow max] [vt_worst fast min]]
    if {$open_cells == 0} {
      break
    }
  }
}

proc vt_swap_slew {slew_target hold_floor} {
  set block [ord::get_db_block]
  set swaps 0
  foreach dbinst [$block getInsts] {
    if {[[$dbinst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$dbinst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slew_target} {
        set inst [get_cells [$dbinst getName]]
        set done [vt_try $inst $hold_floor]
        incr swaps $done
        puts [format "vt swap      %s at %.1f ps: %s" [$iterm getName /] $slew [expr {$done ? "swapped, now [format %.1f [get_property $pin slew_max]] ps" : "not swapped"}]]
      }
    }
  }
  return $swaps
}

# Swaps the instance to its slower twin unless the worst setup slack at SS
# falls under the target; returns 1 when the swap stands.
proc vt_try_slower {inst setup_target} {
  global vt_tried vt_swapped
  set name [get_full_name $inst]
  dict set vt_tried $name 1
  set twin [vt_twin $inst 0]
  if {$twin eq ""} {
    return 0
  }
  set old [get_lib_cells -quiet */[get_property $inst ref_name]]
  set setup_before [vt_worst slow max]
  replace_cell $inst $twin
  set setup_after [vt_worst slow max]
  if {$setup_after < $setup_target && $setup_after < $setup_before} {
    replace_cell $inst [lindex $old 0]
    return 0
  }
  lappend vt_swapped "$name [get_property [lindex $old 0] name] [get_property $twin name]"
  return 1
}

proc vt_swap_hold {hold_floor setup_target rounds} {
  global vt_tried
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_floor]
    if {![llength $paths]} {
      break
    }
    set candidates {}
    set open_cells 0
    foreach path $paths {
      set best ""
      set best_delay -1.0
      set previous_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
          set inst [get_cells -quiet -of_objects $pin]
          if {$inst ne "" && ![dict exists $vt_tried [get_full_name $inst]] && [vt_twin $inst 0] ne ""} {
            incr open_cells
            set delay [expr {$arrival - $previous_arrival}]
            if {$delay > $best_delay} {
              set best [get_full_name $inst]
              set best_delay $delay
            }
          }
        }
        set previous_arrival $arrival
      }
      if {$best ne "" && [lsearch -exact $candidates $best] < 0} {
        lappend candidates $best
      }
    }
    set path_count [llength $paths]
    set swaps 0
    foreach name $candidates {
      incr swaps [vt_try_slower [get_cells $name] $setup_target]
    }
    puts [format "vt swap      hold round %d: %d paths under %.1f ps, %d swaps, setup %.1f ps, hold %.1f ps at FF" \
      $round $path_count $hold_floor $swaps [vt_worst slow max] [vt_worst fast min]]
    if {$open_cells == 0} {
      break
    }
  }
}
