# The router's heat map is filled only in a GUI session, which cannot save
# images offscreen, so the map is dumped and drawn by heatmap_png.py. Any
# error ends the session, which would otherwise wait in the GUI.
if {[catch {
  set ::clock_tree_built 1
  source flow/corners.tcl
  read_checkpoint $::env(STAGE)
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out_dir/reports/$::env(STAGE).congestion.csv
  puts [exec python3 scripts/heatmap_png.py $out_dir/reports/$::env(STAGE).congestion.csv \
    $out_dir/$::env(STAGE)_congestion.png]
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
