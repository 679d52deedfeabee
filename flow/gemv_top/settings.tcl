# SYNTHESIS
set top_module gemv_top
set black_boxes {gemv_bank}
set clock_period_ps 888.8
set block_masters {gemv_bank}
# Synthesis merged the last step stage into one register for all four banks,
# 450 um from bank 3 (top-backend-15's worst flat path). Each bank keeps its
# own copy, placed above its step pins, by a keep on the elaborated registers.
set keep_registers {gemv_top/c:$driver$u_steps.step_*}
if {[info commands read_slang] ne "" && [info commands hierarchy_elaborated] eq ""} {
  rename hierarchy hierarchy_elaborated
  proc hierarchy {args} {
    global keep_registers
    hierarchy_elaborated {*}$args
    yosys proc
    # A register of several equal bits is cut into single bits first, since
    # the width reduction keeps one bit of a kept register.
    foreach pattern $keep_registers {
      select -assert-min 1 $pattern
      setattr -set keep 1 $pattern
      simplemap $pattern
    }
  }
}
# The routed bank's views, from the build folder that make uses
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set block_lefs [list $build_dir/gemv_bank/gemv_bank.lef]
set block_liberty_files [list $build_dir/gemv_bank/gemv_bank.lib]

# FLOORPLAN
set die_width 510.0
set die_height 258.0
set core_margin 1.08
set macro_halo 2.0
set min_layer M2
set max_layer M7
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}

# West column of activation SRAMs and stream logic, then a channel to bank 0
set west_column_width 23.0
set bank_channel 12.0
set strip_height 40.0
set bank_pattern {u_bank(\d+)}
set activation_pattern {g_sram\D*(\d+)}

# SCAN
set sync_first_stage_pattern {\.stage1\$}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx4_ASAP7_75t_R
# Chains of each clock, by scan_in bit
set scan_chains {clk {0 1 2 3 4 5 6 7} pclk 8}

# PLACEMENT
# The strip's west end holds the result FIFO, whose 32 gated branches get
# their own trees. At a density of 0.60 its bins were at 61% after placement
# and at 77 to 85% once the tree and the repair were in (top-backend-10),
# and the eco stage's incremental route stalled there (top-backend-8 and -11).
# At 0.50 the tree and the repair find room beside the FIFO.
set place_density 0.50
# The strip has tracks to spare, and the placer's congestion estimate diverges
# around the small transport regions, so placement is driven by timing alone.
set place_routability 0
# The timing-driven placement diverged (GPL-0307) at its 190th iteration in
# the activation read regions on the bank views of commit 7ac789f, at 7 and
# at 8 threads, where those of bank-backend-7 had converged. The density
# penalty grows in smaller steps here.
set place_max_phi_coef 1.03
if {[info commands global_placement] ne "" && [info commands global_placement_default] eq ""} {
  rename global_placement global_placement_default
  proc global_placement {args} {
    global place_max_phi_coef
    global_placement_default -max_phi_coef $place_max_phi_coef {*}$args
  }
}
# Longest unbuffered wire, so that a weak macro output never drives a wire across the die
set max_wire_length 150

# LEGALIZATION
# Repair buffers the activation wires along their straight path, which crosses
# bank 0, and a buffer there can lie 27 um from the nearest free row, beyond
# the legalizer's default search of 500 sites. Every legalization of the top
# searches 100 um.
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_rows] eq ""} {
  rename detailed_placement detailed_placement_rows
  proc detailed_placement {args} {
    detailed_placement_rows -max_displacement {100 100} {*}$args
  }
}

# REPAIR FLAVOURS
# Placement repair may use SLVT on the reduction's worst paths, which LVT
# alone misses by about 100 ps. Synthesis keeps to LVT and RVT, so the SLVT
# share stays far under the specification's 32%.
if {[info commands read_db] ne ""} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
