source flow/open.tcl
source scripts/layout_picture.tcl
read_checkpoint place

# GLOBAL ROUTE
# Over the banks only M7 is free, so the strip's horizontal layers carry the
# traffic between the banks. The stock 25% reduction is kept on every layer.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_report_file $out_dir/reports/groute.congestion.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
report_timing_summary groute
save_layout_picture $out_dir/groute_congestion.png "Routing Congestion"
write_checkpoint groute
