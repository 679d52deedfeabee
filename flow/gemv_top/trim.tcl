source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint retouch
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $out_dir/retouch.spef
}
report_corner_timing trim_routed
source flow/eco_procs.tcl
source flow/vt_swap.tcl
source $clock_balance_script

# THRESHOLD SWAPS
# On top-backend-14 the retouch stage left setup at -20.4 ps at SS on 9
# endpoints in the reduction and 3 drivers of the activation wires over the
# slew limit of 320 ps at SS, and its setup repair could not run (see the
# retouch stage). Here the worst cells of those paths and those drivers take
# their SLVT twins, which keep every wire: in an OpenROAD session on
# top-backend-14's retouch database and extraction, 40 swaps took setup to
# +5.3 ps at SS, every driver under 280 ps, and left hold at FF at +8.1 ps.
# Paths into the banks get a larger target: the flat timing check read
# u_steps.step_addr[29] to bank 3's step_addr_q[5] at -38.4 ps on
# top-backend-14, where the top, on the bank's Liberty view, reads the path
# to the bank pin at +31.7 ps (the session above). The top's repeater
# reached that pin at 336 ps of slew, and the bank's hold buffers behind it
# slowed with it more than the view has it. The target covers those 70 ps.
set vt_slew_target 300.0
set vt_setup_target 5.0
set vt_block_input_target 75.0
set vt_hold_floor 5.0
set vt_tried [dict create]
set vt_swapped {}
set block_inputs [get_pins -of_objects [get_cells -filter "ref_name==gemv_bank"] -filter "direction==input"]
vt_swap_slew $vt_slew_target $vt_hold_floor
vt_swap_setup $vt_setup_target $vt_hold_floor 40
vt_swap_setup $vt_block_input_target $vt_hold_floor 40 $block_inputs
puts "trim         [llength $vt_swapped] cells swapped to SLVT"
foreach swap $vt_swapped {
  puts "trim         $swap"
}
report_corner_timing trim_swapped

# CLOCK LEAVES
# The eco stage splits leaves on the detailed route's wires; its full route
# afterwards moved them again, and on top-backend-14 two leaves of the fill
# bus's gated tree reached 85.1 and 61.4 ps at TT against the limit of
# 60 ps: clkbuf_leaf_1_u_fill.bus_clk, whose driver's own output read 47.8 ps
# at SS and its far sinks 93.3 ps, and clkbuf_leaf_13 at 70.8 ps at SS. The
# same leaves read 1.10 to 1.15 times their TT slew at SS. A leaf over
# 60 ps at SS shares its sinks with a copy of itself, as in the eco stage,
# and nothing else in the tree changes.
set trim_leaf_slew_limit 60.0
proc balance_clock_tree {stage} {
  global balance_count balance_stage trim_leaf_slew_limit
  set balance_stage $stage
  set balance_count 0
  set split [balance_split_leaves $trim_leaf_slew_limit]
  puts "[format %-12s $stage] $split leaves over [format %.0f $trim_leaf_slew_limit] ps at SS split"
}

# NO REPAIR
# The split's new nets and the nets whose pins it changed have no wires
# until they are routed, and the repair would work on them without any: in a
# first trial of this stage on top-backend-14, hold read -42.8 ps at FF
# right after the two splits, against +8.1 ps before, and the hold repair
# then touched 430 nets. The split is therefore only legalized and routed
# here, and the swap stage mends hold and setup on the routed wires by
# threshold swaps alone.
proc repair_design {args} {
  puts "trim         design repair left out"
}
proc repair_timing {args} {
  puts "trim         timing repair left out"
}
set touched [repair_round trim]

if {$touched > 0} {
  set violations [route_eco 8 $droute_end_iteration]
  if {$violations > 0} {
    write_checkpoint trim_failed
    error "the trim stage ended with $violations violations, see reports/eco.drc.rpt"
  }
  utl::teeStringBegin
  check_antennas -report_file $out_dir/reports/trim.antenna.txt
  set messages [utl::teeStringEnd]
  if {![regexp {Found 0 pin violations} $messages]} {
    error "check_antennas is not clean after the trim, see reports/trim.antenna.txt"
  }
}

# The database is written before extraction, which drops the router's patches.
write_checkpoint trim

# REPORTS
read_extracted trim
report_corner_timing trim
report_clock_tree trim
report_design_area
