# KEPT START
# The layout's APB block is the one before the kept START, so the netlist
# change of handshake_eco.tcl goes onto the routed database here. The new
# cells are legalized beside the registers that they feed, each changed
# endpoint with less hold slack than the eco margin at FF gets a delay cell,
# and the touched nets are routed as in the final top's stages.
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_db $out_dir/skew.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/skew.spef
}
read_timing_setup
report_corner_timing handshake_start
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source eco/route_markers.tcl
source flow/gemv_top/handshake_eco.tcl

# NETLIST CHANGE
set block [ord::get_db_block]
set pins_before [net_pins]
global_route -start_incremental
set cells [apply_handshake_eco]

# HOLD
set endpoints [get_pins {u_apb.start_*/D}]
set hold_cell HB1xp67_ASAP7_75t_R
set index 0
foreach path [find_timing_paths -path_delay min -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin] {
  set pin [get_property $path endpoint]
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name handshake_hold_$index \
    -net_name handshake_hold_net_$index
  puts "handshake    [get_full_name $pin]: hold [format %.1f [get_property $path slack]] ps, delay cell $hold_cell"
  incr index
}
puts "handshake    [llength $endpoints] endpoints, $index delay cells"

# PLACEMENT AND ROUTE
global_connect
detailed_placement
check_placement -verbose
set touched_nets {}
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  lappend touched_nets $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/handshake.congestion.rpt
set touched [add_unrouted_nets]
set marker_reach 1.5
if {$touched > 0} {
  route_touched handshake 10
}

write_checkpoint handshake

# REPORTS
read_extracted handshake
read_timing_setup
report_corner_timing handshake
report_clock_tree handshake
report_design_area
