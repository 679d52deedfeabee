source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint droute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/droute.spef
}
report_corner_timing eco_routed

# PINS OF EVERY NET
# A net whose pins were added, removed, moved or resized by the repair loses
# its wires and is routed again. The others keep theirs.
set block [ord::get_db_block]
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR ON EXTRACTED PARASITICS
global_route -start_incremental
# A level may balance its clock tree again on the extracted wires first.
if {[info exists clock_balance_script]} {
  source $clock_balance_script
  balance_clock_tree eco
}
repair_design -slew_margin $eco_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco.congestion.rpt
puts "eco          nets routed again $touched"

# DETAILED ROUTE OF THE TOUCHED NETS
# The router can stop with DRT-1231 on a pin of an untouched net next to a
# moved cell. That net loses its wires too and the route runs again. Returns
# the router's last count of violations.
proc route_eco {attempts end_iteration} {
  global block out_dir
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/eco.drc.rpt -droute_end_iter $end_iteration -verbose 1} error_message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $messages -> pin_name]} {
      error $error_message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      regsub -all {\\} $inst_name {} inst_name
      set inst [$block findInst $inst_name]
    }
    set net [[$inst findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco          route attempt $attempt stopped at $pin_name, net [$net getName] routed again"
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
  if {$violations eq ""} {
    error "no violation count from the ECO route"
  }
  return $violations
}

if {$touched > 0} {
  set violations [route_eco 4 $droute_end_iteration]
  # Where the incremental route leaves markers, every signal wire is removed
  # and routed again on the kept global guides, as in the droute stage.
  if {$violations > 0} {
    puts "eco          the incremental route left $violations violations, every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set violations [route_eco 4 $droute_end_iteration]
  }
  if {$violations > 0} {
    write_checkpoint eco_failed
    error "the ECO route ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/eco.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the ECO route, see reports/eco.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint eco

# REPORTS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_timing eco
report_clock_tree eco
report_design_area
