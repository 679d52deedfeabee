# PIN ACCESS AND MARKERS
# In final-top-7 the eco stage's three routes (the touched nets, the nets in
# and beside the markers, then every signal net) each ended with the same 64
# markers in the north strip, which 30 later passes never changed, and the
# first route stopped once on a scan enable pin without an access point
# (DRT-1231). In a new OpenROAD process on that stage's failed database, routing
# again the 256 nets in the markers and on the 80 cells within 0.1 um of
# them reached 0 markers both with pin access asked for at least
# final_access_points points a pin and, with the stock count, once those
# cells were mirrored in place. Every route of the final top asks for that
# many access points, and where markers remain, a round routes again the
# nets in the markers (without the tree's double-spacing rule, as in the
# base top's reroute stage) and the nets on the cells within marker_reach of
# them; from the second round on those cells are first mirrored in place.
# In final-top-9 these rounds, run in the stage's own OpenROAD process, kept 59
# markers each (top back-end record, Final top: markers that outlast every
# route), while a detailed route in a new OpenROAD process cleared
# final-top-7's; so each route now ends in a stage of its own (route_end).
set final_access_points 6
set marker_reach 0.1
set marker_rounds 2

# DETAILED ROUTE OF THE TOUCHED NETS
# route_eco of flow/eco_procs.tcl, which the base top's stages keep as they
# were built, with the access point count: an attempt that stops on a pin
# without an access point routes again with that pin's net, up to
# `attempts` attempts. Returns the router's last count of violations.
proc route_final {attempts end_iteration} {
  global block out_dir touched_nets final_access_points
  set access_nets {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/eco.drc.rpt -droute_end_iter $end_iteration \
      -min_access_points $final_access_points -verbose 1} error_message]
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

# MARKER ROUND
# The nets in the last marker file and on the cells within marker_reach of a
# marker lose their wires, the former also their non-default rule; with
# `mirror` set, those cells are first mirrored in place (R0 and MY, MX and
# R180 swap, the cell's box stays). Returns the router's last count of
# violations.
proc marker_round {stage passes mirror} {
  global block out_dir touched_nets marker_reach
  set handle [open $out_dir/reports/eco.drc.rpt]
  set markers [read $handle]
  close $handle
  set named {}
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      regsub -all {\\} $name {} name
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "the marker file names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [lsearch -exact $named [$net getName]] >= 0} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    lappend named [$net getName]
  }
  set reach [ord::microns_to_dbu $marker_reach]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
  if {![llength $boxes]} {
    error "the marker file holds no marker"
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      lappend cells $inst
      break
    }
  }
  global_route -start_incremental
  if {$mirror} {
    foreach inst $cells {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setLocation $x $y
      set box [$inst getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y} {
        error "mirroring moved [$inst getName]"
      }
    }
    check_placement -verbose
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $named [$net getName]] < 0} {
        lappend named [$net getName]
      }
    }
  }
  foreach name $named {
    if {[lsearch -exact $touched_nets $name] < 0} {
      lappend touched_nets $name
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/$stage.markers.congestion.rpt
  puts [format "%-12s %d markers, %d cells within %.1f um%s, %d nets routed again, %d without their non-default rule" \
    $stage [llength $boxes] [llength $cells] $::marker_reach [expr {$mirror ? " mirrored" : ""}] [llength $named] $cleared]
  return [route_final 8 $passes]
}

# ROUTE OF THE TOUCHED NETS
# Where the stage touched nets (`touched` above 0), the incremental route in
# attempts of at most `passes` passes, each also routing again the nets on
# pins that the router named; only where that stops, every signal net (by
# route_fresh, with the stock access points).
# The database is written as STAGE_route with the router's last count in
# reports/STAGE_route.markers.txt, markers or not: a route that ends on
# markers is taken up in a new OpenROAD process by route_end.
proc route_first {stage passes touched} {
  global out_dir
  set violations 0
  if {$touched > 0 && [catch {set violations [route_final 8 $passes]} message]} {
    puts "[format %-12s $stage] the incremental route stopped: $message"
    puts "[format %-12s $stage] every signal net is routed again"
    set violations [route_fresh]
  }
  write_checkpoint ${stage}_route
  set handle [open $out_dir/reports/${stage}_route.markers.txt w]
  puts $handle $violations
  close $handle
  puts "[format %-12s $stage] the route ended with $violations violations"
}

# END OF THE ROUTE, IN A NEW OPENROAD PROCESS
# In final-top-9 the eco stage's first route ended on 59 markers, and three
# marker rounds in the same OpenROAD process ended on the same 59 each time.
# A detailed route in a new OpenROAD process, with no change to the
# database, took final-top-7's failed eco database from 64 markers to 14
# and then 0 (top back-end record, Final top: markers that outlast every
# route). This proc runs in the stage that reads STAGE_route: where the
# route stage left markers, a detailed route of at most `passes` passes,
# then up to marker_rounds marker rounds. Fails if markers or nets without
# wires remain, and if the antenna check is not clean.
proc route_end {stage passes} {
  global out_dir marker_rounds touched_nets
  set touched_nets {}
  set handle [open $out_dir/reports/${stage}_route.markers.txt]
  set violations [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $violations]} {
    error "reports/${stage}_route.markers.txt holds no count of violations"
  }
  puts "[format %-12s $stage] the route stage left $violations violations"
  if {$violations > 0} {
    set violations [route_final 8 $passes]
    puts "[format %-12s $stage] the route in this process ended with $violations violations"
  }
  for {set round 1} {$violations > 0 && $round <= $marker_rounds} {incr round} {
    puts "[format %-12s $stage] marker round $round after $violations violations"
    set violations [marker_round $stage $passes [expr {$round > 1}]]
  }
  if {$violations > 0} {
    write_checkpoint ${stage}_failed
    error "the $stage route ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/$stage.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the $stage route, see reports/$stage.antenna.txt"
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] signal nets have no wires after the $stage route, among them [lrange $unrouted 0 4]"
  }
}
