# Sikasso-ACQ limits

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]
max_delay_ns = 8.0

# core clock, base revision
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.2604]

# time base
[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample port, at the clock's pin in both modes
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]
against = "pin"

# report port, at the clock's pin in both modes
[[timing.port]]
name = "rpt_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
against = "pin"

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
against = "pin"

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline fixed at RTL freeze: 1954.07 x 3114.515 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6086000

# sustained throughput at 8 lanes
[[goal]]
figure = "bench_sample_cycles"
max = 16
