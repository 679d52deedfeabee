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
# The eco stage routed every net anew, which moved the repair's buffers, so
# the design is repaired once more on the new extraction. The touched nets
# are routed incrementally, or every net anew where that leaves markers.
# The tree is not balanced again here. In top-backend-11 that balance split
# 11 leaves and changed 116 delay cells, most of them on the result FIFO's
# gated branches at the strip's west end; the incremental route then stalled
# at 536 markers there, 225 of them on clock nets with the tree's
# double-spacing rule. The balance script is still read: its stage list
# leaves this stage out, and the repair round then reads the SDC again on the
# extracted clock arrivals.
source $clock_balance_script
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
