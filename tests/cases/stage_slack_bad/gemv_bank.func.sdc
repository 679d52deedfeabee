# CLOCKS
create_clock -name clk -period 500.0 [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# The flow sets scan_en_free to 1 before reading this file. Its repair then sees the
# shift paths as well, which a case value would hide. Sign-off leaves it unset.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # Functional mode: shift enable held low
  set_case_analysis 0 [get_ports scan_en]
}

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
# Every port is a register-to-register wire to the north strip of the top.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set strip_budget 600.0

# Weight fill
set fill_inputs [get_ports {fill_valid fill_scale fill_addr* fill_data* fill_wbeats* fill_sbeats*}]
set fill_outputs [get_ports {fill_wready fill_sready}]
set_input_delay {*}$core_edge -max $strip_budget $fill_inputs
set_input_delay {*}$core_edge -min 0.0 $fill_inputs
set_output_delay {*}$core_edge -max $strip_budget $fill_outputs
set_output_delay {*}$core_edge -min 0.0 $fill_outputs

# Sequencer steps, activations and reset
set step_inputs [get_ports {rst_n step_valid step_half step_addr* step_saddr* step_group_last step_tile_last step_release step_begin act_data*}]
set_input_delay {*}$core_edge -max $strip_budget $step_inputs
set_input_delay {*}$core_edge -min 0.0 $step_inputs

# Partials and half status
set result_outputs [get_ports {part_valid part_data* status_full*}]
set_output_delay {*}$core_edge -max $strip_budget $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Scan chains
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $strip_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $strip_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
