# Functional mode constraints

# Core clock
# The 120 MHz revision sets acq_clk_period before it reads this file.
if { [info exists ::acq_clk_period] } {
  set clk_period $::acq_clk_period
} else {
  set clk_period 8.6806
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2604 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Time base clock
set tb_clk_period 100.0
create_clock -name tb_clk -period $tb_clk_period [get_ports tb_clk]
set_clock_uncertainty -setup 3.0 [get_clocks tb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tb_clk]

# Test controls
# Sign-off holds both test controls off. The flow leaves them free, so that it buffers
# the scan enable's 7,400 loads and the reset bypass, and repairs hold on the shift paths.
if { [info exists ::env(SIGNOFF_MODE)] } {
  # Hold scan shift off, so that every flop captures its functional input.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode off, so that the reset synchronizers drive the resets.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sample port
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock clk -max [expr {0.65 * $clk_period}] $sample_inputs
set_input_delay -clock clk -min 0.0 $sample_inputs
set_output_delay -clock clk -max [expr {0.65 * $clk_period}] [get_ports smp_ready]
set_output_delay -clock clk -min 0.0 [get_ports smp_ready]

# Report port
set_input_delay -clock clk -max [expr {0.45 * $clk_period}] [get_ports rpt_ready]
set_input_delay -clock clk -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay -clock clk -max [expr {0.45 * $clk_period}] $report_outputs
set_output_delay -clock clk -min 0.0 $report_outputs

# Scan ports
# The scan flops check setup on their scan input whatever scan_en holds, so the scan
# ports keep 40% of their chain's clock period here too. No budget at the pin binds
# them in this mode, so they count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tb_clk_outside [at_mean_arrival tb_clk]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$tb_clk_outside -max [expr {0.40 * $tb_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$tb_clk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$tb_clk_outside -max [expr {0.40 * $tb_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$tb_clk_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Bound rst_n instead of timing it to a clock, because it is asynchronous and its
# release is synchronized to clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, because no clock launches it.
set_false_path -hold -from [get_ports rst_n]
# Bound tb_rst_n likewise, because its release is synchronized to tb_clk.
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
