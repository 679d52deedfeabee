# SYNTHESIS
set top_module gemv_bank
set black_boxes {}
set clock_period_ps 888.8
set block_masters {}
set block_lefs {}
set block_liberty_files {}

# FLOORPLAN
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

# PLACEMENT
set place_density 0.62

# SCAN
# First stages of the two-flop synchronizers
set sync_first_stage_pattern {\.stage1\$}
