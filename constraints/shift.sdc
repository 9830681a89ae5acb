# CORE PERIOD
# The released configurations run the core clock at 7.14 ns. A faster grade gives its period in CORE_PERIOD,
# and the crossings and raw resets keep their bound of one core period.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.14}]

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects the scan inputs of every flop and drives the resets straight from their pins.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK: TESTER
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {msg_data[*] msg_mark[*] msg_valid rec_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {rec_data[*] rec_keep[*] rec_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 18.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 18.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# RING CLOCK: TESTER
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_frame ring_in scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# RESET PINS
# The raw resets start at the clock edge, because the maximum delay below counts any input delay against its bound.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# CROSSINGS AND ASYNCHRONOUS RESETS
# No chain crosses between the clocks, and the functional crossings keep their one-period bound in shift as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No chain crosses between the clocks, and the functional crossings keep their one-period bound in shift as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning across a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning across a synchronizer.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The resets reach the flops straight from their pins in test mode and are held steady while the chains shift.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The raw resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
