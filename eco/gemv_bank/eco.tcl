source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint droute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/droute.spef
}
report_corner_timing eco_routed
source flow/eco_procs.tcl

source eco/twin_pins.tcl

set touched [repair_round eco]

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

# The database is written before extraction, which drops the router's patches.
write_checkpoint eco

# REPORTS
read_extracted eco
report_corner_timing eco
report_clock_tree eco
report_design_area
