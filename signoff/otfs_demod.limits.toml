# Stephanotis-OTFS sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size, corrected at the first synthesis to about 70,000 cells with
# two edge lanes; this ceiling is twice that
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.273]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples, from the adjacent front end
[[timing.port]]
name = "s_axis_sample_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# path lists, from the channel estimator two blocks away
[[timing.port]]
name = "path_list_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# LLRs, to the decoder
[[timing.port]]
name = "m_axis_llr_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 50.0]

# frame throughput with two edge lanes and eight iterations
[[goal]]
figure = "bench_frame_cycles"
max = 17500

# outline at RTL freeze: the 4:1 strip sized for 53% starting utilisation
# (a 3.53 mm2 die), with 2% for a remapped netlist
[[goal]]
figure = "die_area_um2"
max = 3600000
