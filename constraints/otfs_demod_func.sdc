# otfs_demod functional mode
source /opt/signoff/sdc.tcl

# The ECO revision sets CORE_PERIOD to 8.70 and keeps the base setup uncertainty
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 9.09
}
set ring_period 50.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.273 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift and the reset bypass are off in functional operation. The
# implementation flow sets flow_scan_free to leave both pins live, so that
# repair also sees the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Samples, from the adjacent front end
set core_clock [at_mean_arrival core_clk]
set sample_inputs [get_ports {s_axis_sample_tdata[*] s_axis_sample_tuser[*] s_axis_sample_tlast s_axis_sample_tvalid}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports s_axis_sample_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_sample_tready]

# Path lists, from the channel estimator
set path_inputs [get_ports {path_list_data[*] path_list_valid}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $path_inputs
set_input_delay {*}$core_clock -min 0.0 $path_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports path_list_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports path_list_ready]

# LLRs, to the decoder
set llr_outputs [get_ports {m_axis_llr_tdata[*] m_axis_llr_tvalid m_axis_llr_tlast}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $llr_outputs
set_output_delay {*}$core_clock -min 0.0 $llr_outputs
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports m_axis_llr_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_llr_tready]

# Register ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan data pins
# The chains run on core_clk except chain 7, which runs on ring_clk. They carry
# no functional data, but the last flop of each chain still drives its output.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Ring and core crossings
# Configuration and status cross as held words announced by a flag through a
# two-stage sync_cell. We bound every path between the clocks by one core period
# so that a word settles before its flag is seen, and drop hold because the
# clocks have no phase relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the status word, its flag and the configuration request toggle
# going back to the ring.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Each reset pin is asserted asynchronously and released through reset_sync,
# so it has no input delay. Its wire to the synchroniser is bounded by one
# period of its own clock, and hold does not apply to an unclocked pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Same for the ring reset, against the ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
