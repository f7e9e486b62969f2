# Hand-off views

# Write one corner's timing model a session, so that no corner's delays leak into
# another's view:
#   CORNER=slow PERIOD=8.6806 RESULTS=... SPEF=... OUT=... openroad -exit -no_init scripts/views.tcl
set corner $::env(CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $libraries($corner) cell_lib sram_corner
read_liberty $platform_lib/$cell_lib.lib
read_liberty $sram_lib/${sram}_$sram_corner.lib
read_db $::env(RESULTS)/6_final.odb

# Give the view the clocks and the func mode alone
# Port drivers, loads, budgets and the 5% on-chip variation belong to the chip's own
# timing of the view, so they are left out here.
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
create_clock -name tb_clk -period 100.0 [get_ports tb_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

puts "views: timing model at the $corner corner"
write_timing_model -library_name acq_$corner $::env(OUT)/acq_$corner.lib

if { $corner eq "typical" } {
  puts "views: abstract LEF"
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/acq.lef
}
