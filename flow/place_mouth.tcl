# Street mouth registers

# Move each street's energy register and its clock gate to the street's mouth in the
# west strip before the placement repair. The street region would leave them in the
# middle of the street, and the energy bus then ran to them straight over the banks.
# Legalization spreads them over the mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  if { ![regexp {g_street\\?\[(\d)\\?\].*g_bank\\?\[0\\?\]} [$inst getName] -> street] } {
    continue
  }
  set bank_box [$inst getBBox]
  set mouth_x($street) [expr { [$bank_box xMin] - 40 * $dbu }]
  set mouth_y($street) [expr { [$bank_box yMax] + 30 * $dbu }]
}
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^g_street\\?\[(\d)\\?\]\.u_street/(mouth_|u_mouth_gate)} [$inst getName] -> street] } {
    continue
  }
  $inst setLocation $mouth_x($street) $mouth_y($street)
  incr moved
}
puts "place_mouth: moved $moved cells to the street mouths"
