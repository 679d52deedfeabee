# CLOCKS
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CROSSINGS
# The clk chains and the pclk chain are stitched apart, so no shift path crosses
# between the clocks. The functional crossings stay bounded by one period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
# No hold check between the two tester clocks, because no shift path crosses between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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

set core_inputs [get_ports {fill_valid fill_bank* fill_scale fill_addr* fill_data*
  act_tvalid act_tdata* act_tlast act_tuser* res_tready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fill_ready act_tready res_tvalid res_tdata* res_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $tester_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $tester_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# PCLK INTERFACES
set apb_edge [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[8]}]
set_input_delay {*}$apb_edge -max $tester_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max $tester_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizer of their own domain, which releases on its clock. The tester
# holds them still while it shifts, so one period is a loose bound.
set_input_delay {*}$core_edge -max $tester_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max $tester_budget [get_ports presetn]
set_input_delay {*}$apb_edge -min 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $shift_period
# The synchronizer releases on its own clock, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]
