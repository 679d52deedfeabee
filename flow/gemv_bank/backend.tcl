# VIEWS OF OTHER LEVELS
set block_corner_liberty {}

# CLOCK TREE
set clock_wire_layer M5
set clock_min_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 50
# Clock gates get a stronger root in place of the branch level, and a delay
# cell on the clock pin that sets their flops this far after the free ones
set gate_root_buffer BUFx16f_ASAP7_75t_L
set gate_delay_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set gate_offset 20.0
# Leaves with more slew than this at SS get the stronger buffer
set leaf_slew_limit 50.0
set leaf_strong_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set insertion_budget 285.0

# TIMING REPAIR
# Sign-off extracts its own parasitics and reads the block in a flat top, where
# hold came out a few ps worse, so both checks keep a margin. The first routed
# bank lost 19 ps of setup and 13 ps of hold at FF from global route to
# extraction, and its data slew rose past the limit on 5 pins.
set setup_margin 20.0
set hold_margin 20.0
set slew_margin 20

# GLOBAL ROUTE
# Fraction of each layer's tracks held back from the global router. M1 is left
# to the cell pins, and M2 gives up half its tracks to the rails and pin access.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}

# DETAILED ROUTE
set droute_end_iteration 40

# REPAIR ON THE ROUTED DATABASE
# Sign-off reads hold a few ps worse than the flow's extraction.
set eco_setup_margin 5.0
set eco_hold_margin 8.0
set eco_slew_margin 10

# FINAL
# Each threshold flavour has its own implant, so each gets its own fill, and
# decaps take the wide gaps to keep the instance count down.
set fill_cells {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
