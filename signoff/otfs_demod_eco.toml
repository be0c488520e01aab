include = ["signoff/otfs_demod.limits.toml", "signoff/otfs_demod.common.toml"]
design = "design.json"

# The base's build folder, which make passes on; the ECO lives in eco/ below
# it. A round's own timing run sets round to eco_round1 and so on.
[vars]
flow = "build/flow"
round = "final"

# The netlist to match is the frozen base's synthesis
[files]
synth = "$flow/synth.v"
odb = "$flow/eco/$round.odb"
gds = "$flow/eco/final.gds"

# Against the signed-off base
[frozen]
start = "$flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# Power at the revision's clock: the workload run with core_clk at 8.70 ns
[power]
workload = "test=workload +period_ns=8.70"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/otfs_demod_func.sdc"]
vars = { CORE_PERIOD = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/otfs_demod_shift.sdc"]

# The raise to 115 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.273]

# Cells that the rounds may add or move, as a share of all placed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 3.0

# The included limits bind core_clk to the base's 9.09 ns first, so the
# revision's own period is held by a goal as well
[[goal]]
figure = "period_ns"
max = 8.70
