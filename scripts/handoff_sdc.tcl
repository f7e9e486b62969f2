# Hand-off constraints

# Run one mode and corner a session:
#   MODE=func CORNER=slow ODB=... SDC=... SPEF=... OUT=... openroad -exit -no_init scripts/handoff_sdc.tcl
# The func SDC places the scan ports' budgets at the mean clock arrival through the
# sign-off helper. Writing the constraints back out from this session resolves each
# budget to the register that the helper chose at this corner, so the written file
# needs neither the helper nor any other file.
set corner $::env(CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
  slow {
    read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_lib/${sram}_fast_1p32V_m55C.lib
  }
  typical {
    read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $sram_lib/${sram}_typ_1p20V_25C.lib
  }
  default {
    error "handoff_sdc: unknown corner $corner"
  }
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the mode's constraints as sign-off does
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write them resolved
write_sdc -no_timestamp $::env(OUT)
set written [open $::env(OUT)]
set text [read $written]
close $written
if { [regexp {(?n)^\s*source\s} $text] || [regexp {(^|\s)/[A-Za-z]} $text] } {
  puts "handoff_sdc: $::env(OUT) still sources or names a file"
  exit 1
}
set references [llength [regexp -all -inline -- {-reference_pin} $text]]
puts "handoff_sdc: wrote $::env(OUT), $::env(MODE) mode, $corner corner, $references budgets at a register's clock pin"
