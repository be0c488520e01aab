# otfs_demod scan shift mode
source /opt/signoff/sdc.tcl

set shift_period 40.0

# Clocks
# The tester drives both clock pins at the shift rate. Chains never mix the
# two domains, so the clocks stay asynchronous as in functional mode.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en high, which also opens every clock gate, and scan_mode
# high, which takes every asynchronous reset straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan chains
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $shift_period}] $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $shift_period}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_clock -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional pins at the tester rate
set core_inputs [get_ports {s_axis_sample_tdata[*] s_axis_sample_tuser[*] s_axis_sample_tlast s_axis_sample_tvalid path_list_data[*] path_list_valid m_axis_llr_tready}]
set core_outputs [get_ports {s_axis_sample_tready path_list_ready m_axis_llr_tdata[*] m_axis_llr_tvalid m_axis_llr_tlast}]
set_input_delay {*}$core_clock -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max [expr {0.40 * $shift_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.40 * $shift_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Ring and core crossings
# The functional crossings stay in the netlist during shift. We bound them by
# one shift period and drop hold, since the two tester clocks are unrelated.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the paths from core_clk back to ring_clk.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# In scan mode every reset comes straight from its pin. The pins are held
# inactive during shift, so each is bounded by one shift period and has no
# hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Same for the ring reset.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
