source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
read_checkpoint cts

# TIMING REPAIR WITH THE TREE
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# HOLD CELLS ON THE PORTS
source eco/gemv_bank/port_hold.tcl
estimate_parasitics -placement
trim_port_hold_cells

global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corner_timing repair
report_clock_tree repair
check_constraints repair
report_design_area
write_checkpoint repair
