source flow/open.tcl
source scripts/layout_picture.tcl
read_checkpoint stitch
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
global_connect

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Sizing, threshold swaps and buffering on the legal placement, then a second
# legalization of what moved.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary place
check_constraints place
report_design_area
check_power_grid -net VDD
check_power_grid -net VSS
save_layout_picture $out_dir/place.png "Placement Density"
write_checkpoint place
