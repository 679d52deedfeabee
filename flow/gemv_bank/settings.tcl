# SYNTHESIS
set top_module gemv_bank
set black_boxes {}
set clock_period_ps 888.8
set block_masters {}
set block_lefs {}
set block_liberty_files {}

# FLOORPLAN
# 44% starting utilization: 3,692 um2 of cells and 6,320 um2 of macros at the
# first synthesis over a core of 106.8 x 212.8 um.
set die_width 109.0
set die_height 215.0
set core_margin 1.08
set macro_halo 2.0
set pin_layers {M3 M5}
set min_layer M2
set max_layer M6

# Weight macro names carry the half and the slice, g_half[h].g_slice[s].u_weight.u_macro
set weight_pattern {g_half\D*(\d+)\D*g_slice\D*(\d+)}
set scale_pattern {g_half\D*(\d+)\D*u_scale}

# SCAN
# First stages of the two-flop synchronizers
set sync_first_stage_pattern {\.stage1\$}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
# Chains of each clock, by scan_in bit
set scan_chains {clk {0 1}}

# PLACEMENT
set place_density 0.62
set place_routability 1
# Longest unbuffered wire, so that a weak macro output never drives a wire across the die
set max_wire_length 150
