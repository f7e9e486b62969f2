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

# Scan ports in func mode keep the shift mode's share of their own clock's period,
# because the scan flops check setup on their scan input in every mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
