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
# bank in R0, whose pins face down. Both bottoms sit on rows. 92 rows from the lower to
# the upper bank leave 128 um between them, of which 32 rows hold cells once the
# halos are taken off. The next pair starts 60 rows above the upper bank. Streets of
# 16 rows were 66% full and overflowed in global routing, while the south band below
# the field was 30% full.
set street_pitch [expr { 92 * $row_height }]
set pair_pitch [expr { (92 + 60) * $row_height }]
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

# Placement regions
# Hold each unit to its part of the floorplan through global placement. Left free, the
# placer put 650 of street 0's cells in the south band and the detector under the
# field, and their nets crossed the banks on the few open tracks of Metal2 and Metal4.
proc make_region { name boxes prefixes } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
}

# Streets
set field_west [expr { $west_x - $halo }]
for { set street 0 } { $street < 4 } { incr street } {
  set street_bottom [expr { $field_y + $street * $pair_pitch + $macro_height + $halo }]
  set street_top [expr { $field_y + $street * $pair_pitch + $street_pitch - $halo }]
  make_region street_$street [list [list $field_west $street_bottom [$core xMax] $street_top]] \
    [list "g_street\\\[$street\\\]"]
}

# West strip, beside the field, for the detection side and the report port
make_region west_strip [list [list [$core xMin] [expr { $field_y - $halo }] $field_west [$core yMax]]] \
  {u_detect/ u_sequencer/ u_report/}

# The south band needs no region of its own. It is all that the regions leave, so the
# sample path up to the energy unit and the few top-level cells are placed there.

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
