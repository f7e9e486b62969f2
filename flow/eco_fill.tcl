# Filler and decap for the ECOs

# Remove the plain filler and keep the decap cells
# remove_fillers would take the decap cells too, since both are CORE SPACER cells, and
# decap cells placed again after routing can break the spacing to wires (M1.b).
proc remove_plain_fill { label } {
  set removed 0
  set decaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_fill_* $master] } {
      odb::dbInst_destroy $inst
      incr removed
    } elseif { [string match sg13g2_decap_* $master] } {
      incr decaps
    }
  }
  puts "$label: removed $removed filler cells, kept $decaps decap cells"
}

proc count_decap { label } {
  set decaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      incr decaps
    }
  }
  puts "$label: $decaps decap cells"
}
