# CLOCKS
set core_period 888.8
set apb_period 5000.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable by a synchronized handshake, so the bound of one
# core period only keeps held data settled before its qualifier arrives.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# No hold check between unrelated clocks, because the synchronizers take any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Weight fill, north edge
set fill_inputs [get_ports {fill_valid fill_bank* fill_scale fill_addr* fill_data*}]
set_input_delay {*}$core_edge -max 490.0 $fill_inputs
set_input_delay {*}$core_edge -min 0.0 $fill_inputs
set_output_delay {*}$core_edge -max 490.0 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports fill_ready]

# Activation and result streams, west edge
set stream_inputs [get_ports {act_tvalid act_tdata* act_tlast act_tuser* res_tready}]
set stream_outputs [get_ports {act_tready res_tvalid res_tdata* res_tlast}]
set_input_delay {*}$core_edge -max 355.0 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 355.0 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Scan chains 0 to 7
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 490.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 490.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# PCLK INTERFACES
set apb_edge [at_mean_arrival pclk]

# APB and interrupt, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 2500.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan chain 8 and the shift enable of its flops
set_input_delay {*}$apb_edge -max 2500.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -max 2500.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb_edge -max 2500.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizer of their own domain, which releases on its clock. The bound of
# one core period keeps those nets buffered across the die. The input delays only
# name a launching clock, so that no input is left without one.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
# The synchronizer releases on its own clock, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]
