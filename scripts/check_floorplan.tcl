# INPUTS
set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/gplace.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : "constraints/$level.func.sdc constraints/$level.shift.sdc"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$level.limits.toml"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set chains_required [expr {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "required"}]

# PLAN
# Starting utilization of the bank outline, with the tolerance that the final
# revision's extra logic needs inside the same outline.
set plan_utilization {gemv_bank {44.0 3.0}}
set plan_aspect {gemv_top {1.9 0.2}}
set plan_bank_channel 12.0
set plan_orientations {R0 MY MX R180}
set plan_pin_sides {
  gemv_bank {{.} north}
  gemv_top {
    {^(scan_en|scan_in\[8\]|scan_out\[8\])$} south
    {^(clk|rst_n|fill_.*|scan_in.*|scan_out.*)$} north
    {^(act_|res_)} west
    {^(apb_.*|irq|pclk|presetn)$} south
  }
}

# RESULTS
set failures 0
set results {}

set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $handle
}

# A failing item listed in signoff/pending as check_floorplan.LEVEL.ITEM is
# reported open. A listed item that passes fails, so that the row is removed.
proc result {item ok detail} {
  global level pending failures results
  set key check_floorplan.$level.$item
  set listed [expr {[lsearch -exact $pending $key] >= 0}]
  if {$ok eq "na"} {
    set word N/A
  } elseif {$ok && $listed} {
    set word FAIL
    set detail "$detail, but $key is still listed in the pending file"
  } elseif {$ok} {
    set word PASS
  } elseif {$listed} {
    set word OPEN
  } else {
    set word FAIL
  }
  if {$word eq "FAIL"} {
    incr failures
  }
  lappend results $item
  puts [format "%-5s %-12s %s" $word $item $detail]
}

proc fail_list {names {shown 5}} {
  set text [join [lrange $names 0 [expr {$shown - 1}]] ", "]
  if {[llength $names] > $shown} {
    append text " and [expr {[llength $names] - $shown}] more"
  }
  return $text
}

# SETTINGS AND LIMITS
source flow/kit.tcl
source $settings_file

set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer]} {
  error "$limits_file gives no routing layers"
}

# DATABASE AND LIBRARIES
foreach lib [concat $liberty_files $sram_liberty_files $block_liberty_files] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline_ok [expr {abs($die_width - $::die_width) < 0.001 && abs($die_height - $::die_height) < 0.001}]
set detail [format "die %.3f x %.3f um, settings %.3f x %.3f" $die_width $die_height $::die_width $::die_height]
if {[dict exists $plan_aspect $level]} {
  lassign [dict get $plan_aspect $level] aspect tolerance
  set ratio [expr {$die_width / $die_height}]
  set outline_ok [expr {$outline_ok && abs($ratio - $aspect) <= $tolerance}]
  append detail [format ", aspect %.2f against %.1f" $ratio $aspect]
}
result outline $outline_ok $detail

# UTILIZATION
# Measured at the floorplan, before scan cells, taps and buffers are added.
if {[dict exists $plan_utilization $level]} {
  lassign [dict get $plan_utilization $level] target tolerance
  set floorplan_file [file join [file dirname $odb_file] floorplan.odb]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set cell_area ""
  if {[file exists $floorplan_file]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set cell_area 0.0
    foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    odb::dbDatabase_destroy $floorplan_db
  }
  if {$cell_area eq ""} {
    result utilization 0 "no floorplan database beside $odb_file to measure"
  } else {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
    result utilization [expr {abs($utilization - $target) <= $tolerance}] \
      [format "%.1f%% of the core (macros %.0f um2, cells %.0f um2), plan %.0f%% +- %.0f" \
        $utilization $macro_area $cell_area $target $tolerance]
  }
} else {
  result utilization na "the plan sets no starting utilization for $level"
}

# MACROS
set grid [$tech getManufacturingGrid]
set bad {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend bad "$name unplaced"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "$name outside the die"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend bad "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macros [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [fail_list $bad] : "[llength $macros] macros inside the die, on grid, apart"}]

# ORIENTATION
# Macros keep their pins on a vertical edge. In the bank, H0 is the west column
# mirrored to face east and H1 the east column facing west. In the top, the
# banks stand at R0 in one row with plain channels between them.
set bad {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set banks {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni $plan_orientations} {
    lappend bad "$name at $orient"
    continue
  }
  if {$level eq "gemv_bank"} {
    if {[regexp $weight_pattern $name -> half] || [regexp $scale_pattern $name -> half]} {
      set expected [expr {$half == 0 ? "MY" : "R0"}]
      set west [expr {[$box xMax] <= $die_middle}]
      if {$orient ne $expected || $west != ($half == 0)} {
        lappend bad "$name of H$half at $orient on the [expr {$west ? "west" : "east"}]"
      }
    } else {
      lappend bad "$name is no weight or scale macro"
    }
  } elseif {[[$inst getMaster] getName] eq "gemv_bank"} {
    if {$orient ne "R0"} {
      lappend bad "$name at $orient"
    }
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] $name]
  }
}
if {$level eq "gemv_top"} {
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 4} {
    lappend bad "[llength $banks] bank instances"
  }
  for {set i 1} {$i < [llength $banks]} {incr i} {
    lassign [lindex $banks [expr {$i - 1}]] -> west_y west_right west_name
    lassign [lindex $banks $i] east_left east_y -> east_name
    set channel [um [expr {$east_left - $west_right}]]
    if {$east_y != $west_y || $channel > $plan_bank_channel} {
      lappend bad [format "%s to %s: channel %.2f um, rows %.2f and %.2f" $west_name $east_name $channel [um $west_y] [um $east_y]]
    }
  }
}
result orientation [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [fail_list $bad] : "every macro at R0, MY, MX or R180 in its planned column"}]

# KEEP-OUTS
# No row may enter a macro's halo. Cells are judged once they are legalized,
# because global placement alone does not keep them to the rows.
set halo [expr {round($macro_halo * $dbu)}]
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set legal 1
foreach cell $cells {
  if {![dict exists $row_heights [lindex [$cell getLocation] 1]]} {
    set legal 0
    break
  }
}

proc overlaps {box area} {
  return [expr {[$box xMin] < [lindex $area 2] && [lindex $area 0] < [$box xMax] &&
                [$box yMin] < [lindex $area 3] && [lindex $area 1] < [$box yMax]}]
}

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      lappend bad "row [$row getName] in the halo of [$inst getName]"
    }
  }
  if {!$legal} continue
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keepout]} {
      lappend bad "[$cell getName] in the halo of [$inst getName]"
    }
  }
}
set judged [expr {$legal ? "no row or cell" : "no row (cells not legalized yet)"}]
result keepouts [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [fail_list $bad] : [format "%s within %.2f um of a macro" $judged $macro_halo]}]

# PIN SIDES
# The bank's clk pin is at the middle of its north edge. The top's sits above
# the channel between banks 1 and 2, where its H-tree is symmetric.
proc pin_sides {box} {
  global die
  set sides {}
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  return $sides
}

if {$level eq "gemv_top" && [llength $banks] == 4} {
  set clock_span [list [lindex $banks 1 2] [lindex $banks 2 0]]
} else {
  set clock_span [list [expr {$die_middle - $dbu}] [expr {$die_middle + $dbu}]]
}

set bad {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern planned} [dict get $plan_pin_sides $level] {
    if {[regexp $pattern $name]} {
      set side $planned
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend bad "$name unplaced"
    continue
  }
  incr pin_count
  set box [lindex $boxes 0]
  if {$side eq ""} {
    lappend bad "$name has no planned edge"
  } elseif {$side ni [pin_sides $box]} {
    lappend bad "$name not on the $side edge"
  }
  set layer [[$box getTechLayer] getName]
  if {[layer_level $layer] > [layer_level $limit_top_layer] || ($level eq "gemv_bank" && $layer ni $pin_layers)} {
    lappend bad "$name on $layer"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name eq "clk" && ($centre < [lindex $clock_span 0] || $centre > [lindex $clock_span 1])} {
    lappend bad [format "clk at x %.2f um, planned between %.2f and %.2f" [um $centre] \
      [um [lindex $clock_span 0]] [um [lindex $clock_span 1]]]
  }
}
result pins [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [fail_list $bad] : "$pin_count signal pins on their planned edges, clk in its planned place"}]

# ROUTING LAYERS
set bad {}
if {$max_layer ne $limit_top_layer} {
  lappend bad "the flow routes up to $max_layer, the limit is $limit_top_layer"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $limit_supply_layer : $limit_top_layer}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > [layer_level $limit]} {
        lappend bad "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result layers [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [fail_list [lsort -unique $bad]] : "routing ends at $max_layer, supply straps at $limit_supply_layer or below"}]

# SUPPLY PINS
set bad {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply [expr {$supply_pins > 0 && ![llength $bad]}] \
  [expr {[llength $bad] ? "unconnected: [fail_list $bad]" : "$supply_pins supply pins on supply nets"}]

# SCAN FLOPS
# Only the reset synchronizers keep plain or asynchronous flops, because no
# ASAP7 scan flop has an asynchronous reset.
set bad {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {![string match *reset_sync* $name] && ![string match *lockup* $name]} {
      lappend bad "$name ($master)"
    }
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && ![llength $bad]}] \
  [expr {[llength $bad] ? "not swapped: [fail_list $bad]" : "[llength $scan_flops] scan flops, no plain flop outside the reset synchronizers"}]

# SCAN CHAINS
# Follow each scan_in through buffers and inverters to the SI of the next flop,
# and on from that flop's QN, to a scan_out. A bank instance passes its chain
# from its scan_in pin to the scan_out pin of the same index.
proc next_stage {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set bad {}
set on_chain {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[\d+\])?$} [$bterm getName]]} continue
  set start [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set found [expr {$net eq "NULL" ? {} : [next_stage $net]}]
    if {[llength $found] != 1} {
      if {$length || [llength $found] > 1} {
        lappend bad "$start branches or stops after $length flops"
      }
      break
    }
    lassign [lindex $found 0] kind object index
    if {$kind eq "port"} {
      lappend chains "$start to $object: $length"
      if {[regexp {stage1} $last]} {
        lappend bad "$start ends on the synchronizer stage $last"
      }
      break
    }
    set stitched 1
    if {$kind eq "block"} {
      set next [$object findITerm "scan_out\[$index\]"]
      set last [$object getName]
    } else {
      if {[dict exists $on_chain [$object getName]]} {
        lappend bad "$start meets [$object getName] twice"
        break
      }
      dict set on_chain [$object getName] $start
      incr length
      set next [$object findITerm QN]
      set last [$object getName]
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
}
set off_chain {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {!$stitched && !$chains_required} {
  result chains na "no chain is stitched in this database yet"
} else {
  if {[llength $off_chain]} {
    lappend bad "[llength $off_chain] scan flops on no chain, [fail_list $off_chain 3]"
  }
  result chains [expr {$stitched && ![llength $bad]}] \
    [expr {[llength $bad] ? [fail_list $bad] : [join $chains ", "]}]
}

# CONSTRAINTS
# Every SDC must read without a warning, which catches an object that matches
# nothing. The functional mode must leave no endpoint unconstrained. The shift
# mode is only read: with scan_en held at 1, OpenSTA passes no clock through
# the ICG cells and would list every gated register.
foreach sdc $sdc_files {
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if {$read_error} {
    lappend warnings $message
  }
  set mode [lindex [split [file tail $sdc] .] end-1]
  result sdc_$mode [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? [fail_list $warnings 3] : "$sdc reads cleanly"}]
  if {$mode eq "func"} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
    set text [string trim [utl::teeStringEnd]]
    result constrained [expr {$text eq ""}] \
      [expr {$text eq "" ? "check_setup is clean in $mode" : [join [split $text "\n"] "; "]}]
  }
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN FAIL $level: $failures of [llength $results] items failed"
  exit 1
}
puts "FLOORPLAN PASS $level: [llength $results] items"
exit 0
