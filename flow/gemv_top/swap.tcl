source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint trim
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/trim.spef
}
report_corner_timing swap_routed
source flow/eco_procs.tcl
source $clock_balance_script
source flow/gemv_top/port_clock.tcl

# PORT REGISTER CLOCKS
# Each round runs in a session of its own, so that it reads the last
# round's extracted wires, and the router's patches are written before the
# extraction drops them. Registers below a buffer split in this round wait
# for the next.
set port_window 32.0       ;# sign-off read the spread 15% wider (73.0 against 63.3 ps)
set port_split_slew 100.0
set port_clock clk
set balance_stage swap
set balance_count 0
set port_sinks [port_clock_sinks $port_clock]
port_clock_report swap_port $port_sinks
set port_arrivals [dict create]
foreach sink $port_sinks {
  dict set port_arrivals $sink [balance_arrival $sink]
}
set pins_before [net_pins]
set locked [eco_lock]
global_route -start_incremental
set port_split_waiting [dict create]
set split [port_clock_split $port_sinks $port_split_slew]
set edits [port_clock_balance $port_sinks $port_arrivals $port_window]
puts "swap         port clock: $split buffers split, $edits delay cells changed"
eco_route_touched $locked $pins_before swap

# The database is written before extraction, which drops the router's patches.
write_checkpoint swap
read_extracted swap
report_corner_timing swap
report_clock_tree swap
