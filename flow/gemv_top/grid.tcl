source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint repeat
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/eco_procs.tcl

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

global_route -start_incremental
set straps [bank_center_straps $block_masters $strap_offset $strap_width $strap_spacing $strap_via]
set touched_nets [strap_conflicts $straps [expr {$strap_spacing + 200}]]
foreach name $touched_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
puts "grid         [llength $straps] straps, [llength $touched_nets] nets routed again"
if {[llength $touched_nets] > 0 && [route_eco 8 $droute_end_iteration] > 0} {
  write_checkpoint grid_failed
  error "the grid stage's route ended with violations, see reports/eco.drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint grid
read_extracted grid
report_corner_timing grid
report_clock_tree grid
