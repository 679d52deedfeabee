# START WAIT
# The layout's APB block is the one before the START wait, so the netlist
# change of start_wait_eco.tcl goes onto the routed database here. The new
# cells are legalized beside start_pending, each changed endpoint with less
# hold slack than the eco margin at FF gets a delay cell, and the touched
# nets are routed as in the final top's stages.
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_db $out_dir/skew.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/skew.spef
}
read_timing_setup
report_corner_timing start_wait_start
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source eco/route_markers.tcl
source flow/gemv_top/start_wait_eco.tcl

# NETLIST CHANGE
set block [ord::get_db_block]
set pins_before [net_pins]
global_route -start_incremental
set cells [apply_start_wait_eco]

# HOLD
set endpoints [get_pins {u_apb.start_access*/D u_apb.start_access*/SI}]
foreach iterm [[$block findNet start_wait_access_n_net] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend endpoints [get_pins [[$iterm getInst] getName]/SI]
  }
}
set hold_cell HB1xp67_ASAP7_75t_R
set index 0
foreach path [find_timing_paths -path_delay min -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin] {
  set pin [get_property $path endpoint]
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name start_wait_hold_$index \
    -net_name start_wait_hold_net_$index
  puts "start wait   [get_full_name $pin]: hold [format %.1f [get_property $path slack]] ps, delay cell $hold_cell"
  incr index
}
puts "start wait   [llength $endpoints] endpoints, $index delay cells"
report_checks -path_delay min -to $endpoints -format end
report_checks -path_delay min -to [get_ports apb_pready] -format end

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
global_route -end_incremental -congestion_report_file $out_dir/reports/start_wait.congestion.rpt
set touched [add_unrouted_nets]
set marker_reach 1.5
if {$touched > 0} {
  route_touched start_wait 10
}

write_checkpoint start_wait

# REPORTS
read_extracted start_wait
read_timing_setup
report_corner_timing start_wait
report_clock_tree start_wait
report_design_area
