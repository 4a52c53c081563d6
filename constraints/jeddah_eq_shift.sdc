# CLOCKS
# Both clocks shift the chains at 20 MHz.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds test_mode high, so every clock gate is open and the port
# resets act directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# DESIGN RULES
set_max_transition 1.5 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan chains 0 to 7 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# Scan chain 8 on ring_clk
set_input_delay {*}$ring_clock -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Functional ports keep their budgets while the chains shift
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 4.5 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$core_clock -max 5.5 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 5.5 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

set ring_inputs [get_ports {ring_din ring_load}]
set_input_delay {*}$ring_clock -max 40.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 40.0 [get_ports ring_dout]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_dout]

# RESETS
set reset_ports [get_ports {rst_n ring_rst_n}]
# The port resets reach every flop directly in shift mode and are held high
# while the chains shift. They must settle within one core period.
set_max_delay 12.66 -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold check.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# No chain mixes clocks, but the functional crossings of the ring handshake
# still run between the two clocks. They keep their functional bound.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound applies to the crossings back into the ring domain.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two shift clocks are not related, so a crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the crossings back into the ring domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
