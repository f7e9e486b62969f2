# Hand-off netlist

# Write the final netlist with its antenna diodes:
#   ODB=... OUT=... openroad -exit -no_init scripts/handoff_netlist.tcl
# The flow's own netlist leaves the diodes out with the fill, and a timing tool that
# reads it then drops the extracted wires of every net that the SPEF gives a diode.
read_db $::env(ODB)
set block [ord::get_db_block]

# Leave out the fill alone
set fill {}
set diodes 0
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  switch [[[ord::get_db] findMaster $master] getType] {
    CORE_SPACER {
      lappend fill $master
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
    incr diodes
  }
}
if { [llength $fill] == 0 } {
  puts "handoff_netlist: no fill cell found in [$block getName]"
  exit 1
}
write_verilog -remove_cells $fill $::env(OUT)
puts "handoff_netlist: wrote $::env(OUT) without [join $fill {, }], with $diodes antenna diodes"
