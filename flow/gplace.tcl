source flow/open.tcl
read_checkpoint scan
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# NETLIST CLEAN-UP
# The synthesis buffers are sized without wires, so they go, and ports get
# their own buffers. High fanout nets such as scan_en and rst_n get gain based
# trees before placement, which the placer then spreads.
remove_buffers
buffer_ports
repair_design -pre_placement

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# One tie cell for each load, placed beside it, so that no constant net spans the die.
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_high_cell/H]
global_connect

# REPORTS
estimate_parasitics -placement
report_timing_summary gplace
check_constraints gplace
write_checkpoint gplace
