# FINAL TOP: SECOND ROUND ON THE ECO STAGE'S EXTRACTION
# The eco stage balances the clock on the base top's extraction. In
# final-top-5, where the balance timed every net that it changed without
# wires (see eco/clock_balance_extracted.tcl), its route and
# extraction then put banks 0 and 1's clock pins at 261.9 and 264.9 ps from
# the clk pin against the balance's 227.0 ps, and the fill bus's group at
# 521.4 ps against the top groups' 461.2 ps, which left setup at -7.9 ps at
# SS and hold at -0.7 ps at FF. This stage balances again on the routed,
# extracted wires, repairs setup and hold, and routes the touched nets as
# the eco stage does, as the base top's reroute stage follows its eco stage.
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_db $out_dir/eco.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
read_timing_setup
report_corner_timing retime_start
report_clock_tree retime_start
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source eco/marker_cells.tcl
source $clock_balance_script
# The balance reads the eco stage's extraction again after its edits.
source eco/clock_balance_extracted.tcl
set balance_spef $out_dir/eco.spef

set clock_balance_stages {final_retime}
set touched [repair_round final_retime]
set touched [add_unrouted_nets]
# The route ends in a new OpenROAD process (eco/gemv_top/route_end.tcl),
# which writes the stage's database and reports.
route_first retime 10 $touched
