# NETS IN THE MARKERS, ROUTED AGAIN WITHOUT THEIR RULE
# The base top's reroute stage ends an incremental route that stalls on
# markers the same way: the nets named in the last marker file lose the
# tree's double-spacing rule, which the router holds against the rails and
# sign-off does not (it holds such nets to the LEF's spacing), and their
# wires, and are routed again with the touched nets. In final-top-3 the
# incremental route stopped at 23 markers for 30 passes: 7 spacing markers
# between the top's clock trunk and the rails, 11 shorts and 5 cut spacing
# markers on M2 and V3 beside the repair's new cells. The marker loop is the
# base reroute stage's, which is not shared because the base revision's
# scripts stay as they were built. Returns the router's last count of
# violations.
proc route_marker_nets {stage passes} {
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
  # The cells beside each marker give up their nets' wires too, so that the
  # router can move what hems the marked wires in: in final-top-4 the marked
  # nets alone, routed again, came back to the same 23 markers.
  set reach [ord::microns_to_dbu $marker_reach]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
  set beside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $named [$net getName]] >= 0} {
          continue
        }
        lappend named [$net getName]
        incr beside
      }
      break
    }
  }
  if {![llength $named]} {
    error "the marker file names no signal net"
  }
  foreach name $named {
    if {[lsearch -exact $touched_nets $name] < 0} {
      lappend touched_nets $name
    }
  }
  foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "%-12s %d nets in or beside the markers (%d beside) routed again with the touched nets, %d nets in all, %d without their non-default rule" \
    $stage [llength $named] $beside [llength $touched_nets] $cleared]
  return [route_eco 8 $passes]
}

# ROUTE OF THE TOUCHED NETS
# The incremental route in attempts of at most `passes` passes, each also
# routing again the nets on pins that the router named; where markers remain,
# the nets in and beside them without their rule; and only where that stops
# or leaves markers, every signal net. Fails if markers or nets without
# wires remain, and if the antenna check is not clean.
proc route_touched {stage passes} {
  global out_dir
  set violations 1
  set markers 0
  if {[catch {set violations [route_eco 8 $passes]} message]} {
    puts "[format %-12s $stage] the incremental route stopped: $message"
  } else {
    set markers 1
  }
  if {$markers && $violations > 0} {
    if {[catch {set violations [route_marker_nets $stage $passes]} message]} {
      puts "[format %-12s $stage] the route of the nets in the markers stopped: $message"
      set violations 1
    }
  }
  if {$violations > 0} {
    puts "[format %-12s $stage] every signal net is routed again"
    set violations [route_fresh]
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
