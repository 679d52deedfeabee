source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint eco
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_timing reroute_routed
source flow/eco_procs.tcl

# SECOND REPAIR
# The eco stage routed every net anew, which moved the clock wires and the
# repair's buffers alike, so the tree is balanced and the design repaired
# once more on the new extraction. The touched nets are routed incrementally,
# or every net anew where that leaves markers.
source $clock_balance_script
lappend clock_balance_stages reroute
set touched [repair_round reroute]

if {$touched > 0} {
  set violations [route_eco 8 $droute_end_iteration]
  if {$violations > 0} {
    puts "reroute      every signal net is routed again ($violations violations)"
    set violations [route_fresh]
  }
  if {$violations > 0} {
    write_checkpoint reroute_failed
    error "the reroute stage ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/reroute.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the reroute, see reports/reroute.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint reroute

# REPORTS
read_extracted reroute
report_corner_timing reroute
report_clock_tree reroute
report_design_area
