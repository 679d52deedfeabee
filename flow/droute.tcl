source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint route_global
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# DETAILED ROUTE
# The iteration limit stops a run whose violations no longer fall. A run that
# ends with violations keeps its database for inspection and fails.
utl::teeStringBegin
detailed_route -output_drc $out_dir/reports/droute.drc.rpt -output_maze $out_dir/logs/droute.maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 10 -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $messages] {set count}]
puts "violations by iteration: $counts"
if {$violations ne "" && $violations > 0} {
  write_checkpoint droute_failed
  error "detailed route ended with $violations violations, see reports/droute.drc.rpt"
}

# ANTENNAS
utl::teeStringBegin
check_antennas -report_file $out_dir/reports/droute.antenna.txt
set messages [utl::teeStringEnd]
if {![regexp {Found 0 pin violations} $messages]} {
  error "check_antennas is not clean after detailed route, see reports/droute.antenna.txt"
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint droute

# REPORTS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/droute.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/droute.spef
}
report_corner_timing droute
report_clock_tree droute
report_design_area
