# Parasitics at each corner

# Extract as sign-off does, one layout a session:
#   ODB=... OUT=build/.../acq openroad -exit -no_init scripts/extract.tcl
# Sign-off gives the cut layers their kit resistances and reads the nominal
# capacitance 12% higher at the slow corner and 12% lower at the fast one.
read_db $::env(ODB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set nominal $::env(OUT)_nominal.spef
write_spef $nominal

# Scale the capacitance for each corner
foreach {corner scale} {slow 1.12 typical 1.0 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $::env(OUT)_$corner.spef
  puts "extract: wrote $::env(OUT)_$corner.spef"
}
file delete $nominal
