# Bank field geometry

# Find the field's west and south edges and each street's bottom and top, the top of
# its lower bank and the bottom of its upper bank, from the placed banks.
set ::field_west 1e12
set ::field_bottom 1e12
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  set ::field_west [expr { min($::field_west, [$box xMin]) }]
  set ::field_bottom [expr { min($::field_bottom, [$box yMin]) }]
  regexp {g_street\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} [$inst getName] -> street group
  if { $group == 0 } {
    set ::street_bottom($street) [$box yMax]
  } elseif { $group == 2 } {
    set ::street_top($street) [$box yMin]
  }
}
