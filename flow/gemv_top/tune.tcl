source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint swap
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/swap.spef
}
report_corner_timing tune_routed
source flow/eco_procs.tcl
source $clock_balance_script
source flow/gemv_top/port_clock.tcl

# PORT REGISTER CLOCKS, SECOND ROUND
set port_window 32.0       ;# sign-off read the spread 15% wider (73.0 against 63.3 ps)
set port_split_slew 100.0
set port_clock clk
set balance_stage tune
set balance_count 0
set port_sinks [port_clock_sinks $port_clock]
set edits 0
if {[port_clock_report tune_port $port_sinks] > $port_window} {
  set port_arrivals [dict create]
  foreach sink $port_sinks {
    dict set port_arrivals $sink [balance_arrival $sink]
  }
  set pins_before [net_pins]
  set locked [eco_lock]
  global_route -start_incremental
  set port_split_waiting [dict create]
  set edits [port_clock_balance $port_sinks $port_arrivals $port_window]
  puts "tune         port clock: $edits delay cells changed"
  eco_route_touched $locked $pins_before tune
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint tune
read_extracted tune
report_corner_timing tune
report_clock_tree tune
port_clock_report tune_port [port_clock_sinks $port_clock]
