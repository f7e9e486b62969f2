# Scan shift mode constraints

# Clocks
# The tester runs both clocks at 25 MHz in shift.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name tb_clk -period $shift_period [get_ports tb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk tb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tb_clk}]

# Test controls
# Hold scan_en high, so that every flop shifts from its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports
# Chains 0 to 6 run on clk and chain 7 on tb_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max [expr {0.40 * $shift_period}] $clk_scan_inputs
set_input_delay -clock clk -min 0.0 $clk_scan_inputs
set_output_delay -clock clk -max [expr {0.40 * $shift_period}] $clk_scan_outputs
set_output_delay -clock clk -min 0.0 $clk_scan_outputs
set_input_delay -clock tb_clk -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay -clock tb_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock tb_clk -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay -clock tb_clk -min 0.0 [get_ports {scan_out[7]}]

# Sample port
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock clk -max [expr {0.65 * $shift_period}] $sample_inputs
set_input_delay -clock clk -min 0.0 $sample_inputs
set_output_delay -clock clk -max [expr {0.65 * $shift_period}] [get_ports smp_ready]
set_output_delay -clock clk -min 0.0 [get_ports smp_ready]

# Report port
set_input_delay -clock clk -max [expr {0.45 * $shift_period}] [get_ports rpt_ready]
set_input_delay -clock clk -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay -clock clk -max [expr {0.45 * $shift_period}] $report_outputs
set_output_delay -clock clk -min 0.0 $report_outputs

# Resets
# Bound rst_n instead of timing it to a clock, because it is asynchronous. With test
# mode high it reaches every clk register directly.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, because no clock launches it.
set_false_path -hold -from [get_ports rst_n]
# Bound tb_rst_n likewise, because it reaches every tb_clk register directly.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports tb_rst_n]
# Drop the hold check of tb_rst_n, because no clock launches it.
set_false_path -hold -from [get_ports tb_rst_n]

# Time base crossing
# Bound the Gray count and the run flag into their clk synchronizers instead of timing
# them, because tb_clk is asynchronous to clk. Every path from tb_clk to clk ends on a
# synchronizer's first stage, and the bound keeps the count's bits within one clk period
# of each other. The clocks name the crossing because the flow's own copy of these
# constraints loses bracketed register names.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
# Drop the hold check of the crossing, because the two clocks keep no phase.
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
