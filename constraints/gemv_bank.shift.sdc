# CLOCKS
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is a typical view only, so the macros get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set tester_budget 4000.0

set strip_inputs [get_ports {rst_n scan_en scan_in*
  fill_valid fill_scale fill_addr* fill_data* fill_wbeats* fill_sbeats*
  step_valid step_half step_addr* step_saddr* step_group_last step_tile_last step_release step_begin act_data*}]
set strip_outputs [get_ports {scan_out* fill_wready fill_sready part_valid part_data* status_full*}]
set_input_delay {*}$core_edge -max $tester_budget $strip_inputs
set_input_delay {*}$core_edge -min 0.0 $strip_inputs
set_output_delay {*}$core_edge -max $tester_budget $strip_outputs
set_output_delay {*}$core_edge -min 0.0 $strip_outputs
