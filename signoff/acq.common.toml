# Sikasso-ACQ sign-off settings of both revisions

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Resets
# Test mode bypasses both reset synchronizers, and shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
to = ["u_tb_reset_sync.stage"]
modes = ["func"]
reason = "time base reset pin, asserted asynchronously and released through the two-flop reset synchronizer on tb_clk"

# Time base
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray", "u_timebase.count[26]", "u_timebase.running"]
reason = "Gray-coded time base count and its run flag, each bit through a synchronizer into clk, of three flops for the count and two for the flag. Synthesis merges the count's top bit with the Gray code's, so it appears under the count's name."

[power]
corner = "slow_1p08V_125C"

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

# Port registers on their own short tree from the clock pin
[[timing.offset]]
name = ["u_input/entry_*", "u_input/smp_ready*", "u_report/entry_count*", "u_report/read_pointer*",
  "u_report/report_free*", "u_report/rpt_data*", "u_report/rpt_valid*", "u_report/write_pointer*"]
reason = "pin timing takes the insertion delay out of the sample and report budgets, so the registers on these ports hang on a short tree from the clock pin and run about 1.8 ns ahead of the main tree"

# Report queue entries on the same tree
[[timing.offset]]
name = ["u_report/g_entry*"]
reason = "rpt_ready enables the report queue's entry clock gates, so the gates and the 448 entry registers behind them hang on the port registers' short tree, and a scan chain that starts or ends on an entry register meets its scan port about 1 ns ahead of the mean"

# Generated feed points, written again from the final layout by make signoff
[[rebuilt]]
committed = "signoff/acq.sources.toml"
built = "build/checks/sources.toml"

# Layout decks
# Leave out the kit's extra rules, as a release run of a block over 10,000 cells does.
# They take about two hours on this 6 mm2 die, so make drc-extra runs them apart.
[decks]
extra_rules = false
