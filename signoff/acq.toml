include = ["signoff/acq.limits.toml", "signoff/acq.sources.toml", "signoff/acq.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq/base_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Power target of release 1.1, 15% below release 1.0's 54.8 mW
[[goal]]
figure = "power_mw"
max = 46.6
