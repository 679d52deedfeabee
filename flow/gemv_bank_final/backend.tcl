source flow/gemv_bank/backend.tcl

# HOLD REPAIR
# The kit's *xp* ban also bars the HB delay cells. final-bank-2 needed more
# than 10,023 two-stage buffers for 2,000 hold endpoints, most of them the
# fill holding registers behind their input ports, and stopped at the
# repair's buffer limit (RSZ-0060). The ban is narrowed here so that hold
# repair can use HB1xp67 and HB2xp67. HB3xp67 and HB4xp67 stay barred,
# because an HB4xp67 that hold repair put on the fill_scale input took
# 124 ps at SS and left that port 63 ps short of setup after global route
# (final-bank-3).
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells {*xp*_ASAP7*}]
lappend dont_use_cells A*xp*_ASAP7* FILLER*xp*_ASAP7* HAxp*_ASAP7* HB3xp*_ASAP7* HB4xp*_ASAP7* \
  INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# GATE TAPS
# A gate's delay cell may take its clock from this many buffers higher in the
# gates' tree, once the tree builder's latency pads are out.
set gate_tap_levels 2

# EARLY LAUNCH
# Registers that start failing paths take their clock from up to this many
# buffers higher in the tree, as long as their own inputs keep the reserve.
# No register moves since the lanes and the FP step have their own select
# copies. In final-bank-7 the move still took 29 registers and left the tree
# worse: WNS -31.1 ps before it and -39.5 ps after, skew 63.4 and 110.1 ps.
set early_launch_levels 0
set early_launch_reserve 60.0
set early_launch_window 40.0
set early_launch_buffer BUFx8_ASAP7_75t_L
