# CLOCKS
create_clock -name clk -period 12.66 [get_ports clk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds test_mode low, so the clock gates follow their enables
# and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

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
# Port delays count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock edge before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West sample stream
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 4.5 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# East decision stream
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$core_clock -max 5.5 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 5.5 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# North register ring
set ring_inputs [get_ports {ring_din ring_load}]
set_input_delay {*}$ring_clock -max 40.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 40.0 [get_ports ring_dout]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_dout]

# Scan ports
# The chains do not shift in functional mode, but their ports keep the share of
# the period that they have in shift mode (20 of 50 ns), so every port stays
# timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.06 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5.06 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 32.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 32.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
set reset_ports [get_ports {rst_n ring_rst_n}]
# Both resets assert asynchronously and are released by a synchronizer in each
# domain that uses them. The raw reset must reach every synchronizer within one
# core period.
set_max_delay 12.66 -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold check.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Ring commands cross into the core as a held frame qualified by a synchronized
# toggle. Frame bits and toggle must settle within one core period, which is
# less than the two synchronizer stages give the toggle.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Responses and the ready status cross back the same way, under the same bound.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A held frame stays stable for many cycles of either clock, so the crossing
# into the core carries no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the responses crossing back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
