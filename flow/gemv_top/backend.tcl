# VIEWS OF OTHER LEVELS
# The routed bank's timing view of each corner
set block_corner_liberty {build/gemv_bank/gemv_bank_%s.lib}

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
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set insertion_budget 280.0

# TIMING REPAIR
set setup_margin 10.0
set hold_margin 12.0

# GLOBAL ROUTE
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# DETAILED ROUTE
set droute_end_iteration 40

# FINAL
# Each threshold flavour has its own implant, so each gets its own fill, and
# decaps take the wide gaps to keep the instance count down.
set fill_cells {}
foreach vt $vt_list {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
