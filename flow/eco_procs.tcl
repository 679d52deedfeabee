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

# REPAIR ROUND
# A level may balance its clock tree again on the extracted wires first.
# The SDC was read before the extracted wires, so its port reference pin was
# chosen at the mean clock arrival of estimated wires. After the balance the
# SDC is read again, which chooses that pin at the mean of the balanced,
# extracted arrivals, as the final stage and sign-off do; the repair then
# sees the port budgets that sign-off judges. Every net whose pins were added,
# removed, moved or resized loses its wires and global guides are made for it.
proc repair_round {stage} {
  global block out_dir touched_nets clock_balance_script
  global eco_slew_margin eco_setup_margin eco_hold_margin
  set pins_before [net_pins]
  global_route -start_incremental
  if {[info exists clock_balance_script]} {
    balance_clock_tree $stage
    read_timing_setup
    report_corner_timing ${stage}_balanced
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
  global_connect
  detailed_placement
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
  global_route -end_incremental -congestion_report_file $out_dir/reports/$stage.congestion.rpt
  puts "[format %-12s $stage] nets routed again [llength $touched_nets]"
  return [llength $touched_nets]
}

# DETAILED ROUTE OF THE TOUCHED NETS
# The router can stop with DRT-1231 on a pin of an untouched net next to a
# moved cell, also after some passes. Every net that it names so far loses its
# wires, and so does every touched net, so that no part of a stopped
# attempt's wiring is kept, and the route runs again. This let top-backend-8
# past three such stops. Returns the router's last count of violations.
proc route_eco {attempts end_iteration} {
  global block out_dir touched_nets
  set access_nets {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/eco.drc.rpt -droute_end_iter $end_iteration -verbose 1} error_message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pin_names [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$attempt >= $attempts || ![llength $pin_names]} {
      error $error_message
    }
    foreach {- pin_name} $pin_names {
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        regsub -all {\\} $inst_name {} inst_name
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        error "the router names pin $pin_name, which is not in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL" && [lsearch -exact $access_nets [$net getName]] < 0} {
        lappend access_nets [$net getName]
      }
      puts "eco          route attempt $attempt stopped at $pin_name"
    }
    foreach name [concat $touched_nets $access_nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco          route attempt [expr {$attempt + 1}]: [llength $touched_nets] touched and [llength $access_nets] named nets routed again"
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
  if {$violations eq ""} {
    error "no violation count from the ECO route"
  }
  return $violations
}

# FULL REROUTE
# Every signal wire and every global guide is removed, and the nets are
# routed again globally and then in detail, as in the route_global and droute
# stages. On top-backend-8 the incremental route and a full detailed reroute
# on the kept guides both stalled at 1,820 markers in the strip; a scratch run
# of these steps on that stage's failed database went from 9,359 markers to
# 32 in three passes and to 0 later.
proc route_fresh {} {
  global block out_dir touched_nets layer_adjustments droute_end_iteration
  set touched_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    lappend touched_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/eco.reroute.congestion.rpt
  return [route_eco 8 $droute_end_iteration]
}

proc read_extracted {name} {
  global out_dir kit_dir corners
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}
