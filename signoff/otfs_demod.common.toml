# Settings that the base and the 115 MHz revision share

# Boundary drive and load, as the SDC sets them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan data pins in functional mode, on the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every pin at the tester's shift rate
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Publish spacing and clock-gate test enables, bound inside the design. The
# design's own bench may not reach inside it and also runs on the netlists,
# which have no ring_node, so the binds go in a bench of their own.
[[extra_bench]]
top = "otfs_demod_tb"
files = ["tb/otfs_demod_tb.sv", "tb/otfs_demod_props.sv"]
plusargs = ["+test=ring", "+test=config_race"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by scan flops after synthesis and chained after placement; functional mode holds both test pins low"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_flag", "u_ring_node.config_request", "u_ring_node.status_flag", "u_ring_node.status_request"]
reason = "handshake flags and request toggles, each into a two-stage sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_word", "u_ring_node.status_word"]
reason = "held words without reset, loaded by the receiver only after the rising flag that follows them has passed its sync_cell"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode takes every asynchronous reset straight from its pin, which the tester holds inactive during shift"

# Feed points where the chip's TopMetal2 rails cross the TopMetal1 straps. The
# rails alternate at a 60 um pitch (VDD at 30 + 120k um, VSS at 90 + 120k um),
# so each net is fed every 120 um along each of its straps. They follow the
# core size: scripts/check_floorplan.py --sources lists them afresh.
[power]
sources.VDD = [
    ["TopMetal1", 67.88, 30.0], ["TopMetal1", 67.88, 150.0], ["TopMetal1", 67.88, 270.0], ["TopMetal1", 67.88, 390.0], ["TopMetal1", 67.88, 510.0], ["TopMetal1", 67.88, 630.0], ["TopMetal1", 67.88, 750.0], ["TopMetal1", 67.88, 870.0],
    ["TopMetal1", 143.48, 30.0], ["TopMetal1", 143.48, 150.0], ["TopMetal1", 143.48, 270.0], ["TopMetal1", 143.48, 390.0], ["TopMetal1", 143.48, 510.0], ["TopMetal1", 143.48, 630.0], ["TopMetal1", 143.48, 750.0], ["TopMetal1", 143.48, 870.0],
    ["TopMetal1", 219.08, 30.0], ["TopMetal1", 219.08, 150.0], ["TopMetal1", 219.08, 270.0], ["TopMetal1", 219.08, 390.0], ["TopMetal1", 219.08, 510.0], ["TopMetal1", 219.08, 630.0], ["TopMetal1", 219.08, 750.0], ["TopMetal1", 219.08, 870.0],
    ["TopMetal1", 294.68, 30.0], ["TopMetal1", 294.68, 150.0], ["TopMetal1", 294.68, 270.0], ["TopMetal1", 294.68, 390.0], ["TopMetal1", 294.68, 510.0], ["TopMetal1", 294.68, 630.0], ["TopMetal1", 294.68, 750.0], ["TopMetal1", 294.68, 870.0],
    ["TopMetal1", 370.28, 30.0], ["TopMetal1", 370.28, 150.0], ["TopMetal1", 370.28, 270.0], ["TopMetal1", 370.28, 390.0], ["TopMetal1", 370.28, 510.0], ["TopMetal1", 370.28, 630.0], ["TopMetal1", 370.28, 750.0], ["TopMetal1", 370.28, 870.0],
    ["TopMetal1", 445.88, 30.0], ["TopMetal1", 445.88, 150.0], ["TopMetal1", 445.88, 270.0], ["TopMetal1", 445.88, 390.0], ["TopMetal1", 445.88, 510.0], ["TopMetal1", 445.88, 630.0], ["TopMetal1", 445.88, 750.0], ["TopMetal1", 445.88, 870.0],
    ["TopMetal1", 521.48, 30.0], ["TopMetal1", 521.48, 150.0], ["TopMetal1", 521.48, 270.0], ["TopMetal1", 521.48, 390.0], ["TopMetal1", 521.48, 510.0], ["TopMetal1", 521.48, 630.0], ["TopMetal1", 521.48, 750.0], ["TopMetal1", 521.48, 870.0],
    ["TopMetal1", 597.08, 30.0], ["TopMetal1", 597.08, 150.0], ["TopMetal1", 597.08, 270.0], ["TopMetal1", 597.08, 390.0], ["TopMetal1", 597.08, 510.0], ["TopMetal1", 597.08, 630.0], ["TopMetal1", 597.08, 750.0], ["TopMetal1", 597.08, 870.0],
    ["TopMetal1", 672.68, 30.0], ["TopMetal1", 672.68, 150.0], ["TopMetal1", 672.68, 270.0], ["TopMetal1", 672.68, 390.0], ["TopMetal1", 672.68, 510.0], ["TopMetal1", 672.68, 630.0], ["TopMetal1", 672.68, 750.0], ["TopMetal1", 672.68, 870.0],
    ["TopMetal1", 748.28, 30.0], ["TopMetal1", 748.28, 150.0], ["TopMetal1", 748.28, 270.0], ["TopMetal1", 748.28, 390.0], ["TopMetal1", 748.28, 510.0], ["TopMetal1", 748.28, 630.0], ["TopMetal1", 748.28, 750.0], ["TopMetal1", 748.28, 870.0],
    ["TopMetal1", 823.88, 30.0], ["TopMetal1", 823.88, 150.0], ["TopMetal1", 823.88, 270.0], ["TopMetal1", 823.88, 390.0], ["TopMetal1", 823.88, 510.0], ["TopMetal1", 823.88, 630.0], ["TopMetal1", 823.88, 750.0], ["TopMetal1", 823.88, 870.0],
    ["TopMetal1", 899.48, 30.0], ["TopMetal1", 899.48, 150.0], ["TopMetal1", 899.48, 270.0], ["TopMetal1", 899.48, 390.0], ["TopMetal1", 899.48, 510.0], ["TopMetal1", 899.48, 630.0], ["TopMetal1", 899.48, 750.0], ["TopMetal1", 899.48, 870.0],
    ["TopMetal1", 975.08, 30.0], ["TopMetal1", 975.08, 150.0], ["TopMetal1", 975.08, 270.0], ["TopMetal1", 975.08, 390.0], ["TopMetal1", 975.08, 510.0], ["TopMetal1", 975.08, 630.0], ["TopMetal1", 975.08, 750.0], ["TopMetal1", 975.08, 870.0],
    ["TopMetal1", 1050.68, 30.0], ["TopMetal1", 1050.68, 150.0], ["TopMetal1", 1050.68, 270.0], ["TopMetal1", 1050.68, 390.0], ["TopMetal1", 1050.68, 510.0], ["TopMetal1", 1050.68, 630.0], ["TopMetal1", 1050.68, 750.0], ["TopMetal1", 1050.68, 870.0],
    ["TopMetal1", 1126.28, 30.0], ["TopMetal1", 1126.28, 150.0], ["TopMetal1", 1126.28, 270.0], ["TopMetal1", 1126.28, 390.0], ["TopMetal1", 1126.28, 510.0], ["TopMetal1", 1126.28, 630.0], ["TopMetal1", 1126.28, 750.0], ["TopMetal1", 1126.28, 870.0],
    ["TopMetal1", 1201.88, 30.0], ["TopMetal1", 1201.88, 150.0], ["TopMetal1", 1201.88, 270.0], ["TopMetal1", 1201.88, 390.0], ["TopMetal1", 1201.88, 510.0], ["TopMetal1", 1201.88, 630.0], ["TopMetal1", 1201.88, 750.0], ["TopMetal1", 1201.88, 870.0],
    ["TopMetal1", 1277.48, 30.0], ["TopMetal1", 1277.48, 150.0], ["TopMetal1", 1277.48, 270.0], ["TopMetal1", 1277.48, 390.0], ["TopMetal1", 1277.48, 510.0], ["TopMetal1", 1277.48, 630.0], ["TopMetal1", 1277.48, 750.0], ["TopMetal1", 1277.48, 870.0],
    ["TopMetal1", 1353.08, 30.0], ["TopMetal1", 1353.08, 150.0], ["TopMetal1", 1353.08, 270.0], ["TopMetal1", 1353.08, 390.0], ["TopMetal1", 1353.08, 510.0], ["TopMetal1", 1353.08, 630.0], ["TopMetal1", 1353.08, 750.0], ["TopMetal1", 1353.08, 870.0],
    ["TopMetal1", 1428.68, 30.0], ["TopMetal1", 1428.68, 150.0], ["TopMetal1", 1428.68, 270.0], ["TopMetal1", 1428.68, 390.0], ["TopMetal1", 1428.68, 510.0], ["TopMetal1", 1428.68, 630.0], ["TopMetal1", 1428.68, 750.0], ["TopMetal1", 1428.68, 870.0],
    ["TopMetal1", 1504.28, 30.0], ["TopMetal1", 1504.28, 150.0], ["TopMetal1", 1504.28, 270.0], ["TopMetal1", 1504.28, 390.0], ["TopMetal1", 1504.28, 510.0], ["TopMetal1", 1504.28, 630.0], ["TopMetal1", 1504.28, 750.0], ["TopMetal1", 1504.28, 870.0],
    ["TopMetal1", 1579.88, 30.0], ["TopMetal1", 1579.88, 150.0], ["TopMetal1", 1579.88, 270.0], ["TopMetal1", 1579.88, 390.0], ["TopMetal1", 1579.88, 510.0], ["TopMetal1", 1579.88, 630.0], ["TopMetal1", 1579.88, 750.0], ["TopMetal1", 1579.88, 870.0],
    ["TopMetal1", 1655.48, 30.0], ["TopMetal1", 1655.48, 150.0], ["TopMetal1", 1655.48, 270.0], ["TopMetal1", 1655.48, 390.0], ["TopMetal1", 1655.48, 510.0], ["TopMetal1", 1655.48, 630.0], ["TopMetal1", 1655.48, 750.0], ["TopMetal1", 1655.48, 870.0],
    ["TopMetal1", 1731.08, 30.0], ["TopMetal1", 1731.08, 150.0], ["TopMetal1", 1731.08, 270.0], ["TopMetal1", 1731.08, 390.0], ["TopMetal1", 1731.08, 510.0], ["TopMetal1", 1731.08, 630.0], ["TopMetal1", 1731.08, 750.0], ["TopMetal1", 1731.08, 870.0],
    ["TopMetal1", 1806.68, 30.0], ["TopMetal1", 1806.68, 150.0], ["TopMetal1", 1806.68, 270.0], ["TopMetal1", 1806.68, 390.0], ["TopMetal1", 1806.68, 510.0], ["TopMetal1", 1806.68, 630.0], ["TopMetal1", 1806.68, 750.0], ["TopMetal1", 1806.68, 870.0],
    ["TopMetal1", 1882.28, 30.0], ["TopMetal1", 1882.28, 150.0], ["TopMetal1", 1882.28, 270.0], ["TopMetal1", 1882.28, 390.0], ["TopMetal1", 1882.28, 510.0], ["TopMetal1", 1882.28, 630.0], ["TopMetal1", 1882.28, 750.0], ["TopMetal1", 1882.28, 870.0],
    ["TopMetal1", 1957.88, 30.0], ["TopMetal1", 1957.88, 150.0], ["TopMetal1", 1957.88, 270.0], ["TopMetal1", 1957.88, 390.0], ["TopMetal1", 1957.88, 510.0], ["TopMetal1", 1957.88, 630.0], ["TopMetal1", 1957.88, 750.0], ["TopMetal1", 1957.88, 870.0],
    ["TopMetal1", 2033.48, 30.0], ["TopMetal1", 2033.48, 150.0], ["TopMetal1", 2033.48, 270.0], ["TopMetal1", 2033.48, 390.0], ["TopMetal1", 2033.48, 510.0], ["TopMetal1", 2033.48, 630.0], ["TopMetal1", 2033.48, 750.0], ["TopMetal1", 2033.48, 870.0],
    ["TopMetal1", 2109.08, 30.0], ["TopMetal1", 2109.08, 150.0], ["TopMetal1", 2109.08, 270.0], ["TopMetal1", 2109.08, 390.0], ["TopMetal1", 2109.08, 510.0], ["TopMetal1", 2109.08, 630.0], ["TopMetal1", 2109.08, 750.0], ["TopMetal1", 2109.08, 870.0],
    ["TopMetal1", 2184.68, 30.0], ["TopMetal1", 2184.68, 150.0], ["TopMetal1", 2184.68, 270.0], ["TopMetal1", 2184.68, 390.0], ["TopMetal1", 2184.68, 510.0], ["TopMetal1", 2184.68, 630.0], ["TopMetal1", 2184.68, 750.0], ["TopMetal1", 2184.68, 870.0],
    ["TopMetal1", 2260.28, 30.0], ["TopMetal1", 2260.28, 150.0], ["TopMetal1", 2260.28, 270.0], ["TopMetal1", 2260.28, 390.0], ["TopMetal1", 2260.28, 510.0], ["TopMetal1", 2260.28, 630.0], ["TopMetal1", 2260.28, 750.0], ["TopMetal1", 2260.28, 870.0],
    ["TopMetal1", 2335.88, 30.0], ["TopMetal1", 2335.88, 150.0], ["TopMetal1", 2335.88, 270.0], ["TopMetal1", 2335.88, 390.0], ["TopMetal1", 2335.88, 510.0], ["TopMetal1", 2335.88, 630.0], ["TopMetal1", 2335.88, 750.0], ["TopMetal1", 2335.88, 870.0],
    ["TopMetal1", 2411.48, 30.0], ["TopMetal1", 2411.48, 150.0], ["TopMetal1", 2411.48, 270.0], ["TopMetal1", 2411.48, 390.0], ["TopMetal1", 2411.48, 510.0], ["TopMetal1", 2411.48, 630.0], ["TopMetal1", 2411.48, 750.0], ["TopMetal1", 2411.48, 870.0],
    ["TopMetal1", 2487.08, 30.0], ["TopMetal1", 2487.08, 150.0], ["TopMetal1", 2487.08, 270.0], ["TopMetal1", 2487.08, 390.0], ["TopMetal1", 2487.08, 510.0], ["TopMetal1", 2487.08, 630.0], ["TopMetal1", 2487.08, 750.0], ["TopMetal1", 2487.08, 870.0],
    ["TopMetal1", 2562.68, 30.0], ["TopMetal1", 2562.68, 150.0], ["TopMetal1", 2562.68, 270.0], ["TopMetal1", 2562.68, 390.0], ["TopMetal1", 2562.68, 510.0], ["TopMetal1", 2562.68, 630.0], ["TopMetal1", 2562.68, 750.0], ["TopMetal1", 2562.68, 870.0],
    ["TopMetal1", 2638.28, 30.0], ["TopMetal1", 2638.28, 150.0], ["TopMetal1", 2638.28, 270.0], ["TopMetal1", 2638.28, 390.0], ["TopMetal1", 2638.28, 510.0], ["TopMetal1", 2638.28, 630.0], ["TopMetal1", 2638.28, 750.0], ["TopMetal1", 2638.28, 870.0],
    ["TopMetal1", 2713.88, 30.0], ["TopMetal1", 2713.88, 150.0], ["TopMetal1", 2713.88, 270.0], ["TopMetal1", 2713.88, 390.0], ["TopMetal1", 2713.88, 510.0], ["TopMetal1", 2713.88, 630.0], ["TopMetal1", 2713.88, 750.0], ["TopMetal1", 2713.88, 870.0],
    ["TopMetal1", 2789.48, 30.0], ["TopMetal1", 2789.48, 150.0], ["TopMetal1", 2789.48, 270.0], ["TopMetal1", 2789.48, 390.0], ["TopMetal1", 2789.48, 510.0], ["TopMetal1", 2789.48, 630.0], ["TopMetal1", 2789.48, 750.0], ["TopMetal1", 2789.48, 870.0],
    ["TopMetal1", 2865.08, 30.0], ["TopMetal1", 2865.08, 150.0], ["TopMetal1", 2865.08, 270.0], ["TopMetal1", 2865.08, 390.0], ["TopMetal1", 2865.08, 510.0], ["TopMetal1", 2865.08, 630.0], ["TopMetal1", 2865.08, 750.0], ["TopMetal1", 2865.08, 870.0],
    ["TopMetal1", 2940.68, 30.0], ["TopMetal1", 2940.68, 150.0], ["TopMetal1", 2940.68, 270.0], ["TopMetal1", 2940.68, 390.0], ["TopMetal1", 2940.68, 510.0], ["TopMetal1", 2940.68, 630.0], ["TopMetal1", 2940.68, 750.0], ["TopMetal1", 2940.68, 870.0],
    ["TopMetal1", 3016.28, 30.0], ["TopMetal1", 3016.28, 150.0], ["TopMetal1", 3016.28, 270.0], ["TopMetal1", 3016.28, 390.0], ["TopMetal1", 3016.28, 510.0], ["TopMetal1", 3016.28, 630.0], ["TopMetal1", 3016.28, 750.0], ["TopMetal1", 3016.28, 870.0],
    ["TopMetal1", 3091.88, 30.0], ["TopMetal1", 3091.88, 150.0], ["TopMetal1", 3091.88, 270.0], ["TopMetal1", 3091.88, 390.0], ["TopMetal1", 3091.88, 510.0], ["TopMetal1", 3091.88, 630.0], ["TopMetal1", 3091.88, 750.0], ["TopMetal1", 3091.88, 870.0],
    ["TopMetal1", 3167.48, 30.0], ["TopMetal1", 3167.48, 150.0], ["TopMetal1", 3167.48, 270.0], ["TopMetal1", 3167.48, 390.0], ["TopMetal1", 3167.48, 510.0], ["TopMetal1", 3167.48, 630.0], ["TopMetal1", 3167.48, 750.0], ["TopMetal1", 3167.48, 870.0],
    ["TopMetal1", 3243.08, 30.0], ["TopMetal1", 3243.08, 150.0], ["TopMetal1", 3243.08, 270.0], ["TopMetal1", 3243.08, 390.0], ["TopMetal1", 3243.08, 510.0], ["TopMetal1", 3243.08, 630.0], ["TopMetal1", 3243.08, 750.0], ["TopMetal1", 3243.08, 870.0],
    ["TopMetal1", 3318.68, 30.0], ["TopMetal1", 3318.68, 150.0], ["TopMetal1", 3318.68, 270.0], ["TopMetal1", 3318.68, 390.0], ["TopMetal1", 3318.68, 510.0], ["TopMetal1", 3318.68, 630.0], ["TopMetal1", 3318.68, 750.0], ["TopMetal1", 3318.68, 870.0],
    ["TopMetal1", 3394.28, 30.0], ["TopMetal1", 3394.28, 150.0], ["TopMetal1", 3394.28, 270.0], ["TopMetal1", 3394.28, 390.0], ["TopMetal1", 3394.28, 510.0], ["TopMetal1", 3394.28, 630.0], ["TopMetal1", 3394.28, 750.0], ["TopMetal1", 3394.28, 870.0],
    ["TopMetal1", 3469.88, 30.0], ["TopMetal1", 3469.88, 150.0], ["TopMetal1", 3469.88, 270.0], ["TopMetal1", 3469.88, 390.0], ["TopMetal1", 3469.88, 510.0], ["TopMetal1", 3469.88, 630.0], ["TopMetal1", 3469.88, 750.0], ["TopMetal1", 3469.88, 870.0],
    ["TopMetal1", 3545.48, 30.0], ["TopMetal1", 3545.48, 150.0], ["TopMetal1", 3545.48, 270.0], ["TopMetal1", 3545.48, 390.0], ["TopMetal1", 3545.48, 510.0], ["TopMetal1", 3545.48, 630.0], ["TopMetal1", 3545.48, 750.0], ["TopMetal1", 3545.48, 870.0],
]
sources.VSS = [
    ["TopMetal1", 30.08, 90.0], ["TopMetal1", 30.08, 210.0], ["TopMetal1", 30.08, 330.0], ["TopMetal1", 30.08, 450.0], ["TopMetal1", 30.08, 570.0], ["TopMetal1", 30.08, 690.0], ["TopMetal1", 30.08, 810.0],
    ["TopMetal1", 105.68, 90.0], ["TopMetal1", 105.68, 210.0], ["TopMetal1", 105.68, 330.0], ["TopMetal1", 105.68, 450.0], ["TopMetal1", 105.68, 570.0], ["TopMetal1", 105.68, 690.0], ["TopMetal1", 105.68, 810.0],
    ["TopMetal1", 181.28, 90.0], ["TopMetal1", 181.28, 210.0], ["TopMetal1", 181.28, 330.0], ["TopMetal1", 181.28, 450.0], ["TopMetal1", 181.28, 570.0], ["TopMetal1", 181.28, 690.0], ["TopMetal1", 181.28, 810.0],
    ["TopMetal1", 256.88, 90.0], ["TopMetal1", 256.88, 210.0], ["TopMetal1", 256.88, 330.0], ["TopMetal1", 256.88, 450.0], ["TopMetal1", 256.88, 570.0], ["TopMetal1", 256.88, 690.0], ["TopMetal1", 256.88, 810.0],
    ["TopMetal1", 332.48, 90.0], ["TopMetal1", 332.48, 210.0], ["TopMetal1", 332.48, 330.0], ["TopMetal1", 332.48, 450.0], ["TopMetal1", 332.48, 570.0], ["TopMetal1", 332.48, 690.0], ["TopMetal1", 332.48, 810.0],
    ["TopMetal1", 408.08, 90.0], ["TopMetal1", 408.08, 210.0], ["TopMetal1", 408.08, 330.0], ["TopMetal1", 408.08, 450.0], ["TopMetal1", 408.08, 570.0], ["TopMetal1", 408.08, 690.0], ["TopMetal1", 408.08, 810.0],
    ["TopMetal1", 483.68, 90.0], ["TopMetal1", 483.68, 210.0], ["TopMetal1", 483.68, 330.0], ["TopMetal1", 483.68, 450.0], ["TopMetal1", 483.68, 570.0], ["TopMetal1", 483.68, 690.0], ["TopMetal1", 483.68, 810.0],
    ["TopMetal1", 559.28, 90.0], ["TopMetal1", 559.28, 210.0], ["TopMetal1", 559.28, 330.0], ["TopMetal1", 559.28, 450.0], ["TopMetal1", 559.28, 570.0], ["TopMetal1", 559.28, 690.0], ["TopMetal1", 559.28, 810.0],
    ["TopMetal1", 634.88, 90.0], ["TopMetal1", 634.88, 210.0], ["TopMetal1", 634.88, 330.0], ["TopMetal1", 634.88, 450.0], ["TopMetal1", 634.88, 570.0], ["TopMetal1", 634.88, 690.0], ["TopMetal1", 634.88, 810.0],
    ["TopMetal1", 710.48, 90.0], ["TopMetal1", 710.48, 210.0], ["TopMetal1", 710.48, 330.0], ["TopMetal1", 710.48, 450.0], ["TopMetal1", 710.48, 570.0], ["TopMetal1", 710.48, 690.0], ["TopMetal1", 710.48, 810.0],
    ["TopMetal1", 786.08, 90.0], ["TopMetal1", 786.08, 210.0], ["TopMetal1", 786.08, 330.0], ["TopMetal1", 786.08, 450.0], ["TopMetal1", 786.08, 570.0], ["TopMetal1", 786.08, 690.0], ["TopMetal1", 786.08, 810.0],
    ["TopMetal1", 861.68, 90.0], ["TopMetal1", 861.68, 210.0], ["TopMetal1", 861.68, 330.0], ["TopMetal1", 861.68, 450.0], ["TopMetal1", 861.68, 570.0], ["TopMetal1", 861.68, 690.0], ["TopMetal1", 861.68, 810.0],
    ["TopMetal1", 937.28, 90.0], ["TopMetal1", 937.28, 210.0], ["TopMetal1", 937.28, 330.0], ["TopMetal1", 937.28, 450.0], ["TopMetal1", 937.28, 570.0], ["TopMetal1", 937.28, 690.0], ["TopMetal1", 937.28, 810.0],
    ["TopMetal1", 1012.88, 90.0], ["TopMetal1", 1012.88, 210.0], ["TopMetal1", 1012.88, 330.0], ["TopMetal1", 1012.88, 450.0], ["TopMetal1", 1012.88, 570.0], ["TopMetal1", 1012.88, 690.0], ["TopMetal1", 1012.88, 810.0],
    ["TopMetal1", 1088.48, 90.0], ["TopMetal1", 1088.48, 210.0], ["TopMetal1", 1088.48, 330.0], ["TopMetal1", 1088.48, 450.0], ["TopMetal1", 1088.48, 570.0], ["TopMetal1", 1088.48, 690.0], ["TopMetal1", 1088.48, 810.0],
    ["TopMetal1", 1164.08, 90.0], ["TopMetal1", 1164.08, 210.0], ["TopMetal1", 1164.08, 330.0], ["TopMetal1", 1164.08, 450.0], ["TopMetal1", 1164.08, 570.0], ["TopMetal1", 1164.08, 690.0], ["TopMetal1", 1164.08, 810.0],
    ["TopMetal1", 1239.68, 90.0], ["TopMetal1", 1239.68, 210.0], ["TopMetal1", 1239.68, 330.0], ["TopMetal1", 1239.68, 450.0], ["TopMetal1", 1239.68, 570.0], ["TopMetal1", 1239.68, 690.0], ["TopMetal1", 1239.68, 810.0],
    ["TopMetal1", 1315.28, 90.0], ["TopMetal1", 1315.28, 210.0], ["TopMetal1", 1315.28, 330.0], ["TopMetal1", 1315.28, 450.0], ["TopMetal1", 1315.28, 570.0], ["TopMetal1", 1315.28, 690.0], ["TopMetal1", 1315.28, 810.0],
    ["TopMetal1", 1390.88, 90.0], ["TopMetal1", 1390.88, 210.0], ["TopMetal1", 1390.88, 330.0], ["TopMetal1", 1390.88, 450.0], ["TopMetal1", 1390.88, 570.0], ["TopMetal1", 1390.88, 690.0], ["TopMetal1", 1390.88, 810.0],
    ["TopMetal1", 1466.48, 90.0], ["TopMetal1", 1466.48, 210.0], ["TopMetal1", 1466.48, 330.0], ["TopMetal1", 1466.48, 450.0], ["TopMetal1", 1466.48, 570.0], ["TopMetal1", 1466.48, 690.0], ["TopMetal1", 1466.48, 810.0],
    ["TopMetal1", 1542.08, 90.0], ["TopMetal1", 1542.08, 210.0], ["TopMetal1", 1542.08, 330.0], ["TopMetal1", 1542.08, 450.0], ["TopMetal1", 1542.08, 570.0], ["TopMetal1", 1542.08, 690.0], ["TopMetal1", 1542.08, 810.0],
    ["TopMetal1", 1617.68, 90.0], ["TopMetal1", 1617.68, 210.0], ["TopMetal1", 1617.68, 330.0], ["TopMetal1", 1617.68, 450.0], ["TopMetal1", 1617.68, 570.0], ["TopMetal1", 1617.68, 690.0], ["TopMetal1", 1617.68, 810.0],
    ["TopMetal1", 1693.28, 90.0], ["TopMetal1", 1693.28, 210.0], ["TopMetal1", 1693.28, 330.0], ["TopMetal1", 1693.28, 450.0], ["TopMetal1", 1693.28, 570.0], ["TopMetal1", 1693.28, 690.0], ["TopMetal1", 1693.28, 810.0],
    ["TopMetal1", 1768.88, 90.0], ["TopMetal1", 1768.88, 210.0], ["TopMetal1", 1768.88, 330.0], ["TopMetal1", 1768.88, 450.0], ["TopMetal1", 1768.88, 570.0], ["TopMetal1", 1768.88, 690.0], ["TopMetal1", 1768.88, 810.0],
    ["TopMetal1", 1844.48, 90.0], ["TopMetal1", 1844.48, 210.0], ["TopMetal1", 1844.48, 330.0], ["TopMetal1", 1844.48, 450.0], ["TopMetal1", 1844.48, 570.0], ["TopMetal1", 1844.48, 690.0], ["TopMetal1", 1844.48, 810.0],
    ["TopMetal1", 1920.08, 90.0], ["TopMetal1", 1920.08, 210.0], ["TopMetal1", 1920.08, 330.0], ["TopMetal1", 1920.08, 450.0], ["TopMetal1", 1920.08, 570.0], ["TopMetal1", 1920.08, 690.0], ["TopMetal1", 1920.08, 810.0],
    ["TopMetal1", 1995.68, 90.0], ["TopMetal1", 1995.68, 210.0], ["TopMetal1", 1995.68, 330.0], ["TopMetal1", 1995.68, 450.0], ["TopMetal1", 1995.68, 570.0], ["TopMetal1", 1995.68, 690.0], ["TopMetal1", 1995.68, 810.0],
    ["TopMetal1", 2071.28, 90.0], ["TopMetal1", 2071.28, 210.0], ["TopMetal1", 2071.28, 330.0], ["TopMetal1", 2071.28, 450.0], ["TopMetal1", 2071.28, 570.0], ["TopMetal1", 2071.28, 690.0], ["TopMetal1", 2071.28, 810.0],
    ["TopMetal1", 2146.88, 90.0], ["TopMetal1", 2146.88, 210.0], ["TopMetal1", 2146.88, 330.0], ["TopMetal1", 2146.88, 450.0], ["TopMetal1", 2146.88, 570.0], ["TopMetal1", 2146.88, 690.0], ["TopMetal1", 2146.88, 810.0],
    ["TopMetal1", 2222.48, 90.0], ["TopMetal1", 2222.48, 210.0], ["TopMetal1", 2222.48, 330.0], ["TopMetal1", 2222.48, 450.0], ["TopMetal1", 2222.48, 570.0], ["TopMetal1", 2222.48, 690.0], ["TopMetal1", 2222.48, 810.0],
    ["TopMetal1", 2298.08, 90.0], ["TopMetal1", 2298.08, 210.0], ["TopMetal1", 2298.08, 330.0], ["TopMetal1", 2298.08, 450.0], ["TopMetal1", 2298.08, 570.0], ["TopMetal1", 2298.08, 690.0], ["TopMetal1", 2298.08, 810.0],
    ["TopMetal1", 2373.68, 90.0], ["TopMetal1", 2373.68, 210.0], ["TopMetal1", 2373.68, 330.0], ["TopMetal1", 2373.68, 450.0], ["TopMetal1", 2373.68, 570.0], ["TopMetal1", 2373.68, 690.0], ["TopMetal1", 2373.68, 810.0],
    ["TopMetal1", 2449.28, 90.0], ["TopMetal1", 2449.28, 210.0], ["TopMetal1", 2449.28, 330.0], ["TopMetal1", 2449.28, 450.0], ["TopMetal1", 2449.28, 570.0], ["TopMetal1", 2449.28, 690.0], ["TopMetal1", 2449.28, 810.0],
    ["TopMetal1", 2524.88, 90.0], ["TopMetal1", 2524.88, 210.0], ["TopMetal1", 2524.88, 330.0], ["TopMetal1", 2524.88, 450.0], ["TopMetal1", 2524.88, 570.0], ["TopMetal1", 2524.88, 690.0], ["TopMetal1", 2524.88, 810.0],
    ["TopMetal1", 2600.48, 90.0], ["TopMetal1", 2600.48, 210.0], ["TopMetal1", 2600.48, 330.0], ["TopMetal1", 2600.48, 450.0], ["TopMetal1", 2600.48, 570.0], ["TopMetal1", 2600.48, 690.0], ["TopMetal1", 2600.48, 810.0],
    ["TopMetal1", 2676.08, 90.0], ["TopMetal1", 2676.08, 210.0], ["TopMetal1", 2676.08, 330.0], ["TopMetal1", 2676.08, 450.0], ["TopMetal1", 2676.08, 570.0], ["TopMetal1", 2676.08, 690.0], ["TopMetal1", 2676.08, 810.0],
    ["TopMetal1", 2751.68, 90.0], ["TopMetal1", 2751.68, 210.0], ["TopMetal1", 2751.68, 330.0], ["TopMetal1", 2751.68, 450.0], ["TopMetal1", 2751.68, 570.0], ["TopMetal1", 2751.68, 690.0], ["TopMetal1", 2751.68, 810.0],
    ["TopMetal1", 2827.28, 90.0], ["TopMetal1", 2827.28, 210.0], ["TopMetal1", 2827.28, 330.0], ["TopMetal1", 2827.28, 450.0], ["TopMetal1", 2827.28, 570.0], ["TopMetal1", 2827.28, 690.0], ["TopMetal1", 2827.28, 810.0],
    ["TopMetal1", 2902.88, 90.0], ["TopMetal1", 2902.88, 210.0], ["TopMetal1", 2902.88, 330.0], ["TopMetal1", 2902.88, 450.0], ["TopMetal1", 2902.88, 570.0], ["TopMetal1", 2902.88, 690.0], ["TopMetal1", 2902.88, 810.0],
    ["TopMetal1", 2978.48, 90.0], ["TopMetal1", 2978.48, 210.0], ["TopMetal1", 2978.48, 330.0], ["TopMetal1", 2978.48, 450.0], ["TopMetal1", 2978.48, 570.0], ["TopMetal1", 2978.48, 690.0], ["TopMetal1", 2978.48, 810.0],
    ["TopMetal1", 3054.08, 90.0], ["TopMetal1", 3054.08, 210.0], ["TopMetal1", 3054.08, 330.0], ["TopMetal1", 3054.08, 450.0], ["TopMetal1", 3054.08, 570.0], ["TopMetal1", 3054.08, 690.0], ["TopMetal1", 3054.08, 810.0],
    ["TopMetal1", 3129.68, 90.0], ["TopMetal1", 3129.68, 210.0], ["TopMetal1", 3129.68, 330.0], ["TopMetal1", 3129.68, 450.0], ["TopMetal1", 3129.68, 570.0], ["TopMetal1", 3129.68, 690.0], ["TopMetal1", 3129.68, 810.0],
    ["TopMetal1", 3205.28, 90.0], ["TopMetal1", 3205.28, 210.0], ["TopMetal1", 3205.28, 330.0], ["TopMetal1", 3205.28, 450.0], ["TopMetal1", 3205.28, 570.0], ["TopMetal1", 3205.28, 690.0], ["TopMetal1", 3205.28, 810.0],
    ["TopMetal1", 3280.88, 90.0], ["TopMetal1", 3280.88, 210.0], ["TopMetal1", 3280.88, 330.0], ["TopMetal1", 3280.88, 450.0], ["TopMetal1", 3280.88, 570.0], ["TopMetal1", 3280.88, 690.0], ["TopMetal1", 3280.88, 810.0],
    ["TopMetal1", 3356.48, 90.0], ["TopMetal1", 3356.48, 210.0], ["TopMetal1", 3356.48, 330.0], ["TopMetal1", 3356.48, 450.0], ["TopMetal1", 3356.48, 570.0], ["TopMetal1", 3356.48, 690.0], ["TopMetal1", 3356.48, 810.0],
    ["TopMetal1", 3432.08, 90.0], ["TopMetal1", 3432.08, 210.0], ["TopMetal1", 3432.08, 330.0], ["TopMetal1", 3432.08, 450.0], ["TopMetal1", 3432.08, 570.0], ["TopMetal1", 3432.08, 690.0], ["TopMetal1", 3432.08, 810.0],
    ["TopMetal1", 3507.68, 90.0], ["TopMetal1", 3507.68, 210.0], ["TopMetal1", 3507.68, 330.0], ["TopMetal1", 3507.68, 450.0], ["TopMetal1", 3507.68, 570.0], ["TopMetal1", 3507.68, 690.0], ["TopMetal1", 3507.68, 810.0],
    ["TopMetal1", 3583.28, 90.0], ["TopMetal1", 3583.28, 210.0], ["TopMetal1", 3583.28, 330.0], ["TopMetal1", 3583.28, 450.0], ["TopMetal1", 3583.28, 570.0], ["TopMetal1", 3583.28, 690.0], ["TopMetal1", 3583.28, 810.0],
]

# Reserved and ignored bits of the interface
[[allow]]
what = "constant_output"
names = ["m_axis_llr_tdata[13]", "m_axis_llr_tdata[14]", "m_axis_llr_tdata[15]"]
reason = "bits 15 to 13 of an LLR beat are reserved and always 0 (interface, LLR stream)"

[[allow]]
what = "unread_input"
names = ["path_list_data[28]", "path_list_data[29]", "path_list_data[30]", "path_list_data[31]",
         "path_list_data[44]", "path_list_data[45]", "path_list_data[46]", "path_list_data[47]",
         "path_list_data[48]", "path_list_data[49]", "path_list_data[50]", "path_list_data[51]",
         "path_list_data[52]", "path_list_data[53]", "path_list_data[54]", "path_list_data[55]",
         "path_list_data[56]", "path_list_data[57]", "path_list_data[58]", "path_list_data[59]",
         "path_list_data[60]", "path_list_data[61]", "path_list_data[62]"]
reason = "path-list bits that no word format uses are ignored (interface, Path lists)"
