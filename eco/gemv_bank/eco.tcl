source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint droute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/droute.spef
}
# The SDC is read again after the extraction, as in the base top's wires
# stage, so that the port budgets count from the reference register that
# sign-off picks at the mean of the extracted arrivals. Read before it, in
# final-bank-13, the path from scan_in[1] to the lane's SI pin showed +5.3 ps
# here, so the repair left it, and sign-off read -0.3 ps.
read_timing_setup
report_corner_timing eco_routed
source flow/eco_procs.tcl

source eco/twin_pins.tcl

# With the budgets that sign-off reads, five endpoints fail by up to 1.6 ps
# (the scan_in[1] path among them), and the setup repair crashed with
# signal 11 in its buffer removal move (UnbufferMove, Resizer::stitchTrees)
# in final-bank-14's first eco run. The round's setup repair therefore runs
# without that move; every other move and the hold repair are the round's.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    lappend args -skip_buffer_removal
  }
  return [repair_timing_all_moves {*}$args]
}

set touched [repair_round eco]

# Nets that the incremental global route left without wires are routed
# too (eco/twin_pins.tcl).
set touched [add_unrouted_nets]

# ROUTE
# Every incremental route of final-bank-10's routed database stopped on a
# scan flop pin without an access point (DRT-1231). Where that happens, or
# where the incremental route leaves markers, every signal net is routed
# again from a new global route, and the stage fails if that leaves any.
if {$touched > 0} {
  if {[catch {set violations [route_eco 1 $droute_end_iteration]} message]} {
    puts "eco          the incremental route stopped: $message"
    set violations 1
  }
  if {$violations > 0} {
    puts "eco          every signal net is routed again"
    set violations [route_fresh]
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

set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets have no wires after the ECO route, among them [lrange $unrouted 0 4]"
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint eco

# REPORTS
read_extracted eco
report_corner_timing eco
report_clock_tree eco
report_design_area
