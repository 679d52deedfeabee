# VIEWS OF OTHER LEVELS
# The routed bank's timing view of each corner
set block_corner_liberty $build_dir/gemv_bank/gemv_bank_%s.lib

# CLOCK TREE
set clock_wire_layer M5
set clock_min_layer M4
# H-tree trunk in the strip, its horizontal run this far above the banks
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_branch_buffer BUFx16f_ASAP7_75t_L
set trunk_bank_buffer BUFx12f_ASAP7_75t_L
set trunk_height 20.0
# Leaf trees under the taps, the gates and pclk
set region_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set tap_span 60.0
set feed_step 50.0
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 50
# Leaves with more slew than this at SS get the stronger buffer
set leaf_slew_limit 50.0
set leaf_strong_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Delay cells that set the top's flops behind the bank pins by the bank's own
# latency, coarse ones of about 30 ps and then one fine cell of the best size
set delay_coarse_buffer HB1xp67_ASAP7_75t_L
set delay_coarse_step 35.0
set delay_rounds 12
set delay_fine_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set delay_fine_step 10.0
# The shared report holds the latest register or SRAM pin to the whole
# insertion limit. The bank pins have 280 ps of it, which the cts stage reports,
# and are moved later for balance only up to the margin under it.
set insertion_budget 595.0
set bank_pin_budget 280.0
set bank_pin_margin 20.0
# The tree is balanced again on the extracted wires of the routed database,
# by the delay chains and by splitting slow leaves. Not on global routes:
# after the balance's edits, the repair in the same session stops with
# EST-0104 (inconsistent parasitics state), with or without a new global
# route and estimate in between.
set clock_balance_script scripts/clock_balance.tcl
set clock_balance_stages {eco}

# TIMING REPAIR
# Detailed route read 32 ps of setup below the global route in top-backend-16.
set setup_margin 25.0
set hold_margin 12.0
set slew_margin 20

# GLOBAL ROUTE
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# DETAILED ROUTE
set droute_end_iteration 40

# REPAIR ON THE ROUTED DATABASE
# Sign-off reads hold a few ps worse than the flow's extraction.
set eco_setup_margin 5.0
set eco_hold_margin 8.0
set eco_slew_margin 10

# FINAL
# Each threshold flavour has its own implant, so each gets its own fill, and
# decaps take the wide gaps to keep the instance count down. Timing repair at
# the top may use SLVT, whose rows need SLVT fill.
set fill_cells {}
foreach vt [concat $vt_list SL] {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
