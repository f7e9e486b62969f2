# Macro field and pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set dbu [$block getDbUnitsPerMicron]

# Find the banks
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set banks [get_cells -filter "ref_name == $sram" *]
if { [llength $banks] != 16 } {
  utl::error FLW 901 "Expected 16 banks of $sram, found [llength $banks]."
}
set master [[sta::sta_to_db_inst [lindex $banks 0]] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Columns
# Put the east column flush with the core's east edge, on a site. The gap between the
# columns is exactly their two halos wide, so no row is left in it.
set halo [expr { 2 * $dbu }]
set east_x [expr { [$core xMin] + ([$core dx] - $macro_width) / $site_width * $site_width }]
set west_x [expr { $east_x - $macro_width - 2 * $halo }]

# Rows
# Street w lies between a lower bank, mirrored so that its pins face up, and an upper
# bank in R0, whose pins face down. Both bottoms sit on rows. 76 rows from the lower to
# the upper bank leave 67.5 um between them, of which 16 rows hold cells once the
# halos are taken off. The next pair starts 60 rows above the upper bank.
set street_pitch [expr { 76 * $row_height }]
set pair_pitch [expr { (76 + 60) * $row_height }]
set top_upper_y [expr { [$core yMin] + ([$core dy] - $macro_height) / $row_height * $row_height }]
set field_y [expr { $top_upper_y - $street_pitch - 3 * $pair_pitch }]

# Place the banks
# Street w holds the four banks of word column w: groups 0 and 1 below the street,
# 2 and 3 above it, even groups in the west column.
foreach bank $banks {
  set inst [sta::sta_to_db_inst $bank]
  set name [$inst getName]
  if { ![regexp {g_street\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} $name -> street group] } {
    utl::error FLW 902 "Cannot find the street and group of $name."
  }
  set x [expr { $group % 2 == 0 ? $west_x : $east_x }]
  set y [expr { $field_y + $street * $pair_pitch }]
  set orientation MX
  if { $group >= 2 } {
    set y [expr { $y + $street_pitch }]
    set orientation R0
  }
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Keep-outs
# Give each bank a 2 um halo, and block the gaps between pairs of banks, so that cells
# sit only in the streets, the west strip and the south band.
foreach bank $banks {
  odb::dbBox_create [sta::sta_to_db_inst $bank] $halo $halo $halo $halo
}

for { set street 0 } { $street < 4 } { incr street } {
  set gap_bottom [expr { $field_y + $street * $pair_pitch + $street_pitch + $macro_height }]
  set gap_top [expr { min($field_y + ($street + 1) * $pair_pitch, [$core yMax]) }]
  create_blockage -region [list [expr { double($west_x - $halo) / $dbu }] \
    [expr { double($gap_bottom) / $dbu }] [expr { double([$core xMax]) / $dbu }] \
    [expr { double($gap_top) / $dbu }]]
}

# Street regions
# Keep each street's logic in its street and at its mouth in the west strip. Left free,
# the placer pulled 650 of street 0's cells into the south band, and their nets then
# crossed a bank on the few open tracks of Metal2 and Metal4.
set mouth_width [expr { 200 * $dbu }]
set mouth_margin [expr { 30 * $dbu }]
for { set street 0 } { $street < 4 } { incr street } {
  set street_bottom [expr { $field_y + $street * $pair_pitch + $macro_height + $halo }]
  set street_top [expr { $field_y + $street * $pair_pitch + $street_pitch - $halo }]
  set region [odb::dbRegion_create $block street_$street]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { $west_x - $halo }] $street_bottom [$core xMax] $street_top
  odb::dbBox_create $region [expr { $west_x - $halo - $mouth_width }] \
    [expr { $street_bottom - $mouth_margin }] [expr { $west_x - $halo }] [expr { $street_top + $mouth_margin }]
  set group [odb::dbGroup_create $region street_$street]
  set members 0
  foreach inst [$block getInsts] {
    if { [string first "g_street\\\[$street\\\]" [$inst getName]] == 0 && ![[$inst getMaster] isBlock] } {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: street $street region holds $members cells"
}

# Pins
# Put the sample port on the west edge below the field, the report port beside the
# detector in the west strip, and clk and rst_n between them.
set field_bottom [expr { double($field_y) / $dbu }]
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr { $field_bottom - 6.0 }]] \
  -pin_size {0.3 0.8} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list 0 [expr { $field_bottom - 12.0 }]] \
  -pin_size {0.3 0.8} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {smp_*}] \
  -region left:[expr { $field_bottom - 240.0 }]-[expr { $field_bottom - 30.0 }]
set_io_pin_constraint -pin_names [get_ports {rpt_*}] \
  -region left:[expr { $field_bottom + 10.0 }]-[expr { $field_bottom + 330.0 }]

# Put the time base and scan pins on the south edge, west of x = 1000 um.
set_io_pin_constraint -pin_names [get_ports {tb_clk tb_rst_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:40-960
