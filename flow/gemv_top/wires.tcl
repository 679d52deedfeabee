source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
# The SDC is read after the extraction: its port budgets count from the
# register nearest the mean clock arrival, which it picks from the timing at
# the time it is read. Read before the extraction, it picked a register that
# the extracted wires put 22.7 ps early, and sign-off read the input ports
# 15.5 ps short where this stage read them with margin (top-signoff-13:
# fill_valid to u_fill.last_beat).
read_db $out_dir/tune.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/tune.spef
}
read_timing_setup
report_corner_timing wires_routed
source flow/vt_swap.tcl
source flow/eco_procs.tcl
source $clock_balance_script
source flow/gemv_top/port_clock.tcl

# THRESHOLD SWAPS ON THE LAST WIRES
# The trim stage's targets, on the extraction after the clock rounds, except
# for setup: flat timing read the top's own worst path, u_fill.port_tiles_left
# to u_fill.port_open, at -0.4 ps where this stage had left it at +5.1 ps
# (top-backend-24, on this stage's netlist and extraction), so internal
# paths swap up to 12 ps. Hold misses at FF take slower twins.
set wires_setup_target 12.0
set vt_tried [dict create]
set vt_swapped {}
set block_inputs [get_pins -of_objects [get_cells -filter "ref_name==gemv_bank"] -filter "direction==input"]
vt_swap_slew 300.0 5.0
vt_swap_setup $wires_setup_target 5.0 40
vt_swap_setup 75.0 5.0 40 $block_inputs
vt_swap_hold 5.0 5.0 5

# INPUT PORTS
# Sign-off reads the input ports' budgets about 20 ps tighter than this SDC
# (top-signoff-10: fill_bank[0] at -25.0 ps, here -4.6 ps), on paths that
# three rounds of hold repair filled with delay buffers. Those paths swap
# towards SLVT up to a target of 30 ps.
set port_captures {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 30.0] {
  lappend port_captures [get_property $path endpoint]
}
if {[llength $port_captures] > 0} {
  vt_swap_setup 30.0 5.0 40 $port_captures
}
puts "wires        [llength $vt_swapped] cells swapped"
foreach swap $vt_swapped {
  puts "wires        $swap"
}

# The threshold swaps keep every wire, so the next stage reads this
# extraction again. The last ECO runs in a session of its own: after the
# swaps, its route stopped twice with DRT-0297 on instances that the
# database holds (top-backend-24).
write_checkpoint wires
file copy -force $out_dir/tune.spef $out_dir/wires.spef
report_corner_timing wires
