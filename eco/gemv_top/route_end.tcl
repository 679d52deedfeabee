# FINAL TOP: END OF A STAGE'S ROUTE IN A NEW OPENROAD PROCESS
# The eco, retime and touch stages write their routed database as
# STAGE_route (eco/marker_cells.tcl, route_first). This stage reads it in a
# new OpenROAD process, routes again where markers remain (route_end), and
# writes the stage's database, extraction and reports, as the stage itself
# did before. ROUTE_STAGE names the stage.
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
if {[lsearch -exact {eco retime touch} $stage] < 0} {
  error "ROUTE_STAGE is $stage, not one of eco, retime and touch"
}
read_db $out_dir/${stage}_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source eco/marker_cells.tcl
route_end $stage 10

# The database is written before extraction, which drops the router's patches.
write_checkpoint $stage

# REPORTS
read_extracted $stage
read_timing_setup
report_corner_timing $stage
report_clock_tree $stage
report_design_area
