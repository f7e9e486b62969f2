include = "signoff/acq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["tb_rst_n"]
reason = "time base reset pin, asynchronous to both clocks"

[power]
corner = "slow_1p08V_125C"

# Functional ports in shift mode keep the func mode's share of the shift period, since
# the specification sets no budget for them there
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
