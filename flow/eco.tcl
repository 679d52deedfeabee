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

if {[info exists clock_balance_script]} {
  source $clock_balance_script
}
set touched [repair_round eco]

if {![info exists eco_route]} {
  set eco_route incremental
}

# ROUTE
# The incremental route keeps every untouched wire. Where it leaves markers,
# or where the level asks for it (eco_route fresh), every signal net is
# routed again. A full reroute moves wires under the repair's cells, so the
# top then repairs once more in its reroute stage, in a session of its own:
# in the same session the incremental global route after a full one crashed
# top-backend-10 with signal 11 and wrote a report under a garbled name in
# top-backend-9.
if {$touched > 0} {
  set violations 1
  if {$eco_route ne "fresh"} {
    set violations [route_eco 8 $droute_end_iteration]
  }
  if {$violations > 0} {
    puts "eco          every signal net is routed again ($eco_route route, $violations violations)"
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
