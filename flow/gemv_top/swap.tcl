source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint trim
foreach corner $corners {
  read_spef -corner $corner $out_dir/trim.spef
}
report_corner_timing swap_routed
source flow/vt_swap.tcl

# THRESHOLD SWAPS ON THE LAST WIRES
# The trim stage's route changes the split leaves' wires and those of the
# cells that legalization moved, after its swaps. Here the swaps run once
# more on that stage's extraction, with the same targets (see the trim
# stage), and hold misses at FF take slower twins. No wire changes, so the
# extraction stays that of the database written here, and the final stage
# reads the same timing.
set vt_tried [dict create]
set vt_swapped {}
set block_inputs [get_pins -of_objects [get_cells -filter "ref_name==gemv_bank"] -filter "direction==input"]
vt_swap_slew 300.0 5.0
vt_swap_setup 5.0 5.0 40
vt_swap_setup 75.0 5.0 40 $block_inputs
vt_swap_hold 5.0 5.0 5
puts "swap         [llength $vt_swapped] cells swapped"
foreach swap $vt_swapped {
  puts "swap         $swap"
}
write_checkpoint swap
report_corner_timing swap
report_clock_tree swap
