source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
# The SDC is read after the extraction (see the wires stage).
read_db $out_dir/repeat.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/repeat.spef
}
read_timing_setup
report_corner_timing grid_routed
source flow/eco_procs.tcl
source $clock_balance_script
source flow/gemv_top/port_clock.tcl

# SUPPLY STRAPS OVER THE BANK CENTRES
# Sign-off counts each bank with the power of its own run (78.4 mW), and its
# drop analysis feeds a bank's current in at the bank's centre. On
# top-backend-24 (top-signoff-13) that read 1.49% on VDD and 1.50% on VSS at
# bank 2 against the top's share of 1.4%, and the drop at each bank followed
# its centre's distance to the nearest M7 supply pin of its net: 0.5 um at
# bank 0 (0.37%), 2.6, 3.8 and 4.8 um at banks 1, 3 and 2 (1.14 to 1.49%).
# The core grid's M7 pitch of 10.8 um and the banks' pitch of 120.96 um put
# every bank at another phase. Here each bank whose centre has no M7 strap
# within reach takes a VDD and a VSS strap on M7 beside its centre, over the
# bank's height, with V6 arrays of the core grid's own via onto each of the
# bank's M6 supply pins, and the straps join the top's supply pins as the
# other M7 straps are. In an OpenROAD drop analysis of the repeat database
# with the banks' power alone, banks 1 to 3 went from 0.989 to 0.998 of the
# supply as pins, where the same straps without pin shapes changed nothing.
# Signal wires within reach of the new straps are taken up and routed again.
set strap_offset 336      ;# strap centre from the bank centre, in database units
set strap_width 544       ;# the core grid's M7 strap width
set strap_spacing 128     ;# the core grid's spacing between its M7 straps
set strap_via via6_7_544_288_3_7_80_80

proc bank_center_straps {masters offset width spacing via_name} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set via [$block findVia $via_name]
  if {$via eq "NULL"} {
    error "the core grid's V6 via $via_name is not in the database"
  }
  set existing {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
          lappend existing [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  set added {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre [expr {$centre - $centre % 2}]
    set plan [list VDD [expr {$centre - $offset}] VSS [expr {$centre + $offset}]]
    set clash 0
    foreach {name x} $plan {
      foreach span $existing {
        lassign $span low high
        if {$x + $width / 2 + $spacing > $low && $x - $width / 2 - $spacing < $high} {
          set clash 1
        }
      }
    }
    if {$clash} {
      puts "grid         [$inst getName]: a core grid strap on M7 lies next to its centre, no strap added"
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach {name x} $plan {
      set net [$block findNet $name]
      set swire [lindex [$net getSWires] 0]
      set x0 [expr {$x - $width / 2}]
      set x1 [expr {$x + $width / 2}]
      odb::dbSBox_create $swire $m7 $x0 [$box yMin] $x1 [$box yMax] STRIPE
      set arrays 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $name} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M6"} {
              continue
            }
            odb::dbSBox_create $swire $via $x [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}] STRIPE
            incr arrays
          }
        }
      }
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "$name has [llength $bterms] ports, one was expected"
      }
      set bpin [lindex [[lindex $bterms 0] getBPins] 0]
      odb::dbBox_create $bpin $m7 $x0 [$box yMin] $x1 [$box yMax]
      lappend added [list $name $x0 [$box yMin] $x1 [$box yMax]]
      puts [format "grid         %s: %s strap at x %.3f um, %d V6 arrays onto its M6 pins" \
        [$inst getName] $name [ord::dbu_to_microns $x] $arrays]
    }
  }
  return $added
}

# Nets with an M7 wire or a via onto M7 within a strap's reach lose their
# wires.
proc shape_on_m7 {shape layer} {
  if {![$shape isVia]} {
    return [expr {[$layer getName] eq "M7"}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [expr {[[$via getBottomLayer] getName] eq "M7" || [[$via getTopLayer] getName] eq "M7"}]
}

proc strap_conflicts {straps reach} {
  set block [ord::get_db_block]
  set names {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![shape_on_m7 $shape [$path_shape cget -layer]]} {
          continue
        }
        foreach strap $straps {
          lassign $strap - x0 y0 x1 y1
          if {[$shape xMax] > $x0 - $reach && [$shape xMin] < $x1 + $reach && \
              [$shape yMax] > $y0 - $reach && [$shape yMin] < $y1 + $reach} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

# BANK CLOCK PINS
# Flat clock on top-backend-25 read 103.1 ps of skew over both levels
# against 100 ps: from bank 3's registers at 412.1 ps to bank 1's SRAMs at
# 515.2 ps. The reroute and retouch stages hold each bank pin under its
# budget (280 ps from the clk pin) but not near the others, and the pins
# arrived from 229.2 ps (bank 3) and 239.7 ps (bank 2) to 279.4 ps
# (bank 1); the latest sinks of the top and banks 0 and 1 lie within
# 5 ps of each other, so the earliest bank moves. A bank pin more than
# bank_pin_window earlier than the latest bank pin on the extracted wires
# takes one fine delay cell beside it. In an OpenROAD session on
# top-backend-25's grid database, paths into banks 2 and 3 kept 48.9 and
# 52.8 ps of hold at FF and paths out of them 98.8 ps of setup at SS.
set bank_pin_window 30.0
proc bank_pin_delays {masters window master_name} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      set iterm [$inst findITerm clk]
      lappend pins [list $iterm [get_property [get_pins [$iterm getName /]] arrival_max_rise]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  set count 0
  foreach entry $pins {
    lassign $entry iterm arrival
    if {$latest - $arrival <= $window} {
      continue
    }
    set name grid_bank_delay_$count
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "grid         %s at %.1f ps, %.1f ps before the latest bank pin: %s" \
      [$iterm getName /] $arrival [expr {$latest - $arrival}] $name]
  }
  return $count
}

set locked [eco_lock]
set pins_before [net_pins]
global_route -start_incremental
set straps [bank_center_straps $block_masters $strap_offset $strap_width $strap_spacing $strap_via]
set delays [bank_pin_delays $block_masters $bank_pin_window [lindex $delay_fine_buffers 0]]
global_connect
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set touched_nets [strap_conflicts $straps [expr {$strap_spacing + 200}]]
dict for {name pins} [net_pins] {
  if {(![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins) && \
      [lsearch -exact $touched_nets $name] < 0} {
    lappend touched_nets $name
  }
}
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "grid         [llength $straps] straps, $delays bank pin delay cells, [llength $touched_nets] nets routed again"
if {[llength $touched_nets] > 0 && [route_eco 8 $droute_end_iteration] > 0} {
  write_checkpoint grid_failed
  error "the grid stage's route ended with violations, see reports/eco.drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint grid
read_extracted grid
report_corner_timing grid
report_clock_tree grid
