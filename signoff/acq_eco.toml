include = ["signoff/acq.limits.toml", "signoff/acq.sources.toml", "signoff/acq.common.toml"]
design = "design_120.json"

# The frozen base netlist stands as the synthesized one, so equivalence is proved
# against it.
[files]
synth = "build/flow/results/ihp-sg13g2/acq/base_eco/6_final.v"
odb = "build/flow/results/ihp-sg13g2/acq/base_120/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq/base_120/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb"
keep = ["logic", "pins", "outline"]

# Core clock at 120 MHz
# The locked setup uncertainty stays, which is above 3% of 8.3333 ns.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.2604]

[[mode]]
name = "func"
sdc = ["constraints/acq_func_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen base netlist already holds the scan chains, which the ECO keeps"

# Targets of the 120 MHz revision
[[goal]]
figure = "period_ns"
max = 8.3333

[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 4

# Power target of release 1.1, 15% below release 1.0's 57.1 mW
[[goal]]
figure = "power_mw"
max = 48.5
