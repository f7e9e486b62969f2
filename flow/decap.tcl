# Decoupling cells by region

set decap_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the region table
set table [open $::env(DECAP_TABLE)]
set section ""
set cells {}
set regions {}
while { [gets $table line] >= 0 } {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [split $line \t]
  if { [lindex $fields 0] in {setting cell region} } {
    set section [lindex $fields 0]
    continue
  }
  if { $section eq "setting" && [llength $fields] == 2 } {
    set setting([lindex $fields 0]) [lindex $fields 1]
  } elseif { $section eq "cell" && [llength $fields] == 2 } {
    lappend cells [lindex $fields 0] [lindex $fields 1]
  } elseif { $section eq "region" && [llength $fields] == 8 } {
    lassign $fields name x_min y_min x_max y_max count charge target
    dict set regions $name [dict create \
      box [lmap value [list $x_min $y_min $x_max $y_max] { expr { round($value * $dbu) } }] \
      charge $charge target $target]
  } else {
    utl::error FLW 931 "Cannot read this line of $::env(DECAP_TABLE): $line"
  }
}
close $table
if { [llength $cells] != 4 || [dict size $regions] == 0 || ![info exists setting(supply_v)] } {
  utl::error FLW 932 "$::env(DECAP_TABLE) needs the supply, two decap cells and at least one region."
}
lassign $cells large_cell large_ff small_cell small_ff
set volts $setting(supply_v)

# Settings
# Keep the reserve fraction of each region's free sites, and the end sites at both
# ends of every gap, as plain filler for later ECOs.
set reserve $::env(DECAP_RESERVE)
set end_sites $::env(DECAP_END_SITES)
if { $reserve < 0 || $reserve >= 1 || $end_sites < 1 } {
  utl::error FLW 933 "DECAP_RESERVE must be at least 0 and below 1, and DECAP_END_SITES at least 1."
}
set large_master [[ord::get_db] findMaster $large_cell]
set small_master [[ord::get_db] findMaster $small_cell]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set large_sites [expr { [$large_master getWidth] / $site_width }]
set small_sites [expr { [$small_master getWidth] / $site_width }]
puts "decap: $large_cell $large_sites sites $large_ff fF, $small_cell $small_sites sites $small_ff fF,\
  reserve [format %.0f [expr { 100.0 * $reserve }]]%, $end_sites end sites"

# Collect what takes sites
# Cells of one row height fill their row. Blocks take their halo as well, and every
# placement blockage counts, soft or hard.
set blocked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  if { [[$inst getMaster] getName] in [list $large_cell $small_cell] } {
    utl::error FLW 935 "The block already holds decap cells, such as [$inst getName]."
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] || [$box getDY] > $row_height } {
    set halo [$inst getHalo]
    if { $halo eq "NULL" } {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend blocked [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    }
    continue
  }
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free gaps of each region
# A gap is clipped to the region that holds its row's middle, so that every decap
# lies inside one region.
dict for {name region} $regions {
  set gaps($name) {}
}
set row_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_x [$row_box xMin]
  set row_y [$row_box yMin]
  set spacing [$row getSpacing]
  set intervals [expr { [info exists taken($row_y)] ? $taken($row_y) : {} }]
  foreach box $blocked {
    lassign $box x_min y_min x_max y_max
    if { $y_min < $row_y + $row_height && $y_max > $row_y } {
      lappend intervals [list $x_min $x_max]
    }
  }
  lappend intervals [list [$row_box xMax] [$row_box xMax]]
  set free {}
  set cursor $row_x
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if { $left > $cursor } {
      lappend free [list $cursor $left]
    }
    set cursor [expr { max($cursor, $right) }]
  }
  set middle [expr { $row_y + $row_height / 2 }]
  dict for {name region} $regions {
    lassign [dict get $region box] x_min y_min x_max y_max
    if { $middle < $y_min || $middle >= $y_max } {
      continue
    }
    foreach interval $free {
      set left [expr { max([lindex $interval 0], $x_min) }]
      set right [expr { min([lindex $interval 1], $x_max) }]
      set first [expr { ($left - $row_x + $spacing - 1) / $spacing }]
      set last [expr { ($right - $row_x) / $spacing }]
      if { $last > $first } {
        lappend gaps($name) [list [expr { $row_x + $first * $spacing }] $row_y [expr { $last - $first }] \
          [$row getOrient]]
      }
    }
  }
  incr row_count
}
puts "decap: $row_count rows, [llength $blocked] blocked boxes,\
  [format %.1f [expr { ([clock milliseconds] - $decap_start) / 1000.0 }]] s"

# Capacitance and sites of a gap filled from end to end
proc gap_fill { usable cells } {
  lassign $cells large_sites large_ff small_sites small_ff
  set large [expr { $usable / $large_sites }]
  set small [expr { $usable % $large_sites >= $small_sites ? 1 : 0 }]
  return [list [expr { $large * $large_ff + $small * $small_ff }] \
    [expr { $large * $large_sites + $small * $small_sites }]]
}
set sizes [list $large_sites $large_ff $small_sites $small_ff]

# Place each region's decap
# Spread the target over every gap in proportion to what the gap can hold, carrying
# the remainder from gap to gap, so that the decap lies evenly over the region rather
# than filling its lowest rows first. The hook runs inside a proc of the flow, so
# nothing here is global.
set report {}
dict for {name region} $regions {
  set target_ff [expr { [dict get $region target] * 1000.0 }]
  set free_sites 0
  set full_ff 0.0
  set full_sites 0
  foreach gap $gaps($name) {
    set sites [lindex $gap 2]
    incr free_sites $sites
    lassign [gap_fill [expr { $sites - 2 * $end_sites }] $sizes] gap_ff gap_sites
    set full_ff [expr { $full_ff + $gap_ff }]
    incr full_sites $gap_sites
  }
  set allowed [expr { int((1.0 - $reserve) * $free_sites) }]
  set share 1.0
  set limit "free sites"
  if { $full_ff > 0 && $target_ff / $full_ff < $share } {
    set share [expr { $target_ff / $full_ff }]
    set limit target
  }
  if { $full_sites > 0 && double($allowed) / $full_sites < $share } {
    set share [expr { double($allowed) / $full_sites }]
    set limit reserve
  }

  set index 0
  set credit 0.0
  set placed_ff 0.0
  set used 0
  set large_count 0
  set small_count 0
  foreach gap $gaps($name) {
    lassign $gap x y sites orient
    set usable [expr { $sites - 2 * $end_sites }]
    set credit [expr { $credit + $share * [lindex [gap_fill $usable $sizes] 0] }]
    set chosen {}
    set room $usable
    while { $credit > 1e-6 && $placed_ff < $target_ff } {
      if { $room >= $large_sites && $used + $large_sites <= $allowed } {
        lappend chosen $large_master
        set room [expr { $room - $large_sites }]
        incr used $large_sites
        set credit [expr { $credit - $large_ff }]
        set placed_ff [expr { $placed_ff + $large_ff }]
        incr large_count
      } elseif { $room >= $small_sites && $used + $small_sites <= $allowed } {
        lappend chosen $small_master
        set room [expr { $room - $small_sites }]
        incr used $small_sites
        set credit [expr { $credit - $small_ff }]
        set placed_ff [expr { $placed_ff + $small_ff }]
        incr small_count
      } else {
        break
      }
    }

    # Centre the gap's cells between its end sites
    set cursor [expr { $x + ($end_sites + $room / 2) * $site_width }]
    foreach master $chosen {
      set inst [odb::dbInst_create $block $master "DECAP_${name}_$index"]
      incr index
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      set cursor [expr { $cursor + [$master getWidth] }]
    }
  }

  if { $placed_ff >= $target_ff } {
    set limit target
  } elseif { $limit eq "target" } {
    set limit "gap ends"
  }
  lappend report [list $name [dict get $region charge] [dict get $region target] $placed_ff \
    $large_count $small_count $free_sites $used $full_ff $limit]
  puts "decap: $name, [expr { $large_count + $small_count }] cells,\
    [format "%.1f of %.1f pF" [expr { $placed_ff / 1000.0 }] [dict get $region target]]"
}

# Join the new cells to the grid
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  if { [string match DECAP_* [$inst getName]] } {
    foreach pin {VDD VSS} {
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" || [$net getName] ne $pin } {
        incr unconnected
      }
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 934 "$unconnected decap supply pins did not join VDD or VSS."
}

# Check the placement
check_placement -verbose
puts "decap: check_placement passed"

# Report each region
# Free and left count sites before and after the decap. Best is the droop with every
# gap filled up to its end sites, whatever the reserve.
puts "decap: first-order droop is the region's charge per cycle over its decap alone"
puts [format "%-9s %9s %9s %9s %7s %7s %8s %6s %9s %9s %6s %9s  %s" region "charge pC" "target pF" \
  "placed pF" [string map {sg13g2_ ""} $large_cell] [string map {sg13g2_ ""} $small_cell] "droop mV" "%" \
  "free" "left" "left %" "best mV" limit]
set totals {0.0 0.0 0.0 0 0 0 0}
foreach line $report {
  lassign $line name charge target placed_ff large_count small_count free_sites used full_ff limit
  set placed [expr { $placed_ff / 1000.0 }]
  set droop [expr { $placed > 0 ? 1000.0 * $charge / $placed : Inf }]
  set best [expr { $full_ff > 0 ? 1e6 * $charge / $full_ff : Inf }]
  set left [expr { $free_sites - $used }]
  puts [format "%-9s %9.2f %9.1f %9.1f %7d %7d %8.1f %6.2f %9d %9d %6.1f %9.1f  %s" $name $charge $target \
    $placed $large_count $small_count $droop [expr { $droop / 10.0 / $volts }] $free_sites $left \
    [expr { 100.0 * $left / max($free_sites, 1) }] $best $limit]
  set totals [lmap total $totals value [list $charge $target $placed $large_count $small_count $free_sites $left] {
    expr { $total + $value }
  }]
}
lassign $totals charge target placed large_count small_count free_sites left
puts [format "%-9s %9.2f %9.1f %9.1f %7d %7d %8.1f %6.2f %9d %9d %6.1f" total $charge $target $placed \
  $large_count $small_count [expr { 1000.0 * $charge / $placed }] [expr { 100.0 * $charge / $placed / $volts }] \
  $free_sites $left [expr { 100.0 * $left / $free_sites }]]
puts "decap: [expr { $large_count + $small_count }] cells placed in\
  [format %.1f [expr { ([clock milliseconds] - $decap_start) / 1000.0 }]] s"
