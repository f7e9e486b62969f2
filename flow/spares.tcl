# Spare cell clusters

set spares_started [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ACQ_FLOW_DIR)/field.tcl

# Spare cells
# The share of each gate follows this netlist's use of the masters listed with it.
# The flow clears the platform's tie cell setting before placement, so the tie cell is
# named here.
set flop_cell sg13g2_sdfrbpq_1
set tie_cell sg13g2_tielo
set tie_output L_LO
set tie_loads 8
set families {
  inv     sg13g2_inv_1         {sg13g2_inv_*}
  nand2   sg13g2_nand2_1       {sg13g2_nand2_* sg13g2_nand2b_*}
  nor2    sg13g2_nor2_1        {sg13g2_nor2_* sg13g2_nor2b_*}
  a21oi   sg13g2_a21oi_1       {sg13g2_a21oi_* sg13g2_a21o_* sg13g2_a22oi_* sg13g2_a221oi_*}
  o21ai   sg13g2_o21ai_1       {sg13g2_o21ai_*}
  mux2    sg13g2_mux2_1        {sg13g2_mux2_*}
  xor2    sg13g2_xor2_1        {sg13g2_xor2_* sg13g2_xnor2_*}
  buf     sg13g2_buf_1         {sg13g2_buf_*}
  dlygate sg13g2_dlygate4sd3_1 {sg13g2_dlygate*}
}

# Count the inputs of each spare master
foreach cell [concat $flop_cell [lmap {family cell patterns} $families { set cell }]] {
  set master [$db findMaster $cell]
  if { $master == "NULL" } {
    error "spares: no master $cell"
  }
  set inputs($cell) 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      incr inputs($cell)
    }
  }
}

# Collect the logic
# Sort each cell into the south band, the west strip or the nearest street, and keep
# the 10 um bins that hold logic as the points to serve.
set bin 10.0
set regions {street0 street1 street2 street3 west south}
foreach region $regions {
  set occupied($region) [dict create]
}
set use [dict create]
set logic_cells 0
set west_top $::field_bottom
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if { [$master isBlock] || [regexp {fill|tap|decap|antenna} $cell] || [string match spare_* [$inst getName]] } {
    continue
  }
  incr logic_cells
  dict incr use $cell
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y < $::field_bottom } {
    set region south
  } elseif { $x < $::field_west } {
    set region west
    set west_top [expr { max($west_top, [$box yMax]) }]
  } else {
    set nearest ""
    foreach street [array names ::street_bottom] {
      set gap [expr { abs($y - ($::street_bottom($street) + $::street_top($street)) / 2) }]
      if { $nearest eq "" || $gap < $nearest } {
        set nearest $gap
        set region street$street
      }
    }
  }
  dict set occupied($region) "[expr { int($x / $dbu / $bin) }] [expr { int($y / $dbu / $bin) }]" 1
}
foreach region $regions {
  set points($region) {}
  foreach key [dict keys $occupied($region)] {
    lassign $key column row
    lappend points($region) [expr { ($column + 0.5) * $bin }] [expr { ($row + 0.5) * $bin }]
  }
}
puts "spares: $logic_cells logic cells"

# Region rectangles
set core [$block getCoreArea]
proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
set rectangle(south) [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $::field_bottom]]
set rectangle(west) [list [microns [$core xMin]] [microns $::field_bottom] [microns $::field_west] [microns $west_top]]
foreach street [array names ::street_bottom] {
  set rectangle(street$street) [list [microns $::field_west] [microns $::street_bottom($street)] \
    [microns [$core xMax]] [microns $::street_top($street)]]
}

# Gate mix
set family_use [dict create]
foreach {family cell patterns} $families {
  dict set family_use $family 0
  dict for {used count} $use {
    foreach pattern $patterns {
      if { [string match $pattern $used] } {
        dict incr family_use $family $count
        break
      }
    }
  }
}
puts "spares: gate use in the netlist, [join [lmap {family count} $family_use { list $family $count }] {, }]"

# Share gates among the families
# Give every family one gate and the rest by its use, by largest remainder.
proc gate_mix { gates family_use } {
  set total [tcl::mathop::+ {*}[dict values $family_use]]
  set extra [expr { max(0, $gates - [dict size $family_use]) }]
  set mix [dict create]
  set remainders {}
  dict for {family count} $family_use {
    set share [expr { $total > 0 ? double($extra) * $count / $total : 0.0 }]
    dict set mix $family [expr { 1 + int($share) }]
    lappend remainders [list $family [expr { $share - int($share) }]]
  }
  set left [expr { [dict size $family_use] + $extra - [tcl::mathop::+ {*}[dict values $mix]] }]
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr { $left - 1 }]] {
    dict incr mix [lindex $entry 0]
  }
  return $mix
}

proc tile_sites { rectangle columns rows } {
  lassign $rectangle x1 y1 x2 y2
  set sites {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend sites [expr { $x1 + ($column + 0.5) * ($x2 - $x1) / $columns }] \
        [expr { $y1 + ($row + 0.5) * ($y2 - $y1) / $rows }]
    }
  }
  return $sites
}

# Sum the weights of the sites within a distance of each point
proc reach_sums { points sites weights distance } {
  set sums {}
  foreach {x y} $points {
    set sum 0
    foreach {site_x site_y} $sites weight $weights {
      if { abs($x - $site_x) + abs($y - $site_y) <= $distance } {
        incr sum $weight
      }
    }
    lappend sums $sum
  }
  return $sums
}

proc near_any { x y points distance } {
  foreach {point_x point_y} $points {
    if { abs($x - $point_x) + abs($y - $point_y) <= $distance } {
      return 1
    }
  }
  return 0
}

# Rules
# Every logic cell needs a cluster within 250 um, and the clusters within 500 um of it
# must hold 8 flops and 30 gates between them. Plan 20 um inside both distances, which
# leaves room for the legalizer's spread of a cluster.
set reach 250.0
set wide_reach 500.0
set flops_needed 8
set gates_needed 30
set margin 20.0
set plan_reach [expr { $reach - $margin }]
set plan_wide_reach [expr { $wide_reach - $margin }]
# Keep a cluster site where logic lies within its reach plus 100 um. The clock tree,
# the repairs and the hold ECO add cells near today's logic, and those still find a
# cluster in reach.
set allowance 100.0

# Derive the clusters region by region
# Each logic cell in a street reaches only its own street's clusters, so take the
# streets first. The west strip then counts the streets' clusters at their mouths, and
# the south band both. Try grids of tiles with a site at each tile's middle, from the
# fewest rows and columns that bring every tile's corner within the planned reach to
# two more of each, and keep the grid that needs the fewest cells. A cluster's content
# is what the fewest clusters in reach of any logic bin must hold.
set all_sites {}
set all_flops {}
set all_gates {}
foreach region $regions {
  set region_points $points($region)
  if { [llength $region_points] == 0 } {
    puts "spares: $region holds no logic"
    continue
  }
  set earlier_flops [reach_sums $region_points $all_sites $all_flops $plan_wide_reach]
  set earlier_gates [reach_sums $region_points $all_sites $all_gates $plan_wide_reach]
  lassign $rectangle($region) x1 y1 x2 y2
  set width [expr { $x2 - $x1 }]
  set height [expr { $y2 - $y1 }]
  set fewest_rows 1
  while { $height / (2.0 * $fewest_rows) >= $plan_reach } {
    incr fewest_rows
  }
  puts [format "spares: %s, %.0f by %.0f um, %d logic bins" $region $width $height [expr { [llength $region_points] / 2 }]]
  set best ""
  for { set rows $fewest_rows } { $rows <= $fewest_rows + 2 } { incr rows } {
    set half_height [expr { $height / (2.0 * $rows) }]
    set fewest_columns [expr { int(ceil($width / (2 * ($plan_reach - $half_height)))) }]
    for { set columns $fewest_columns } { $columns <= $fewest_columns + 2 } { incr columns } {
      set sites {}
      foreach {x y} [tile_sites $rectangle($region) $columns $rows] {
        if { [near_any $x $y $region_points [expr { $plan_reach + $allowance }]] } {
          lappend sites $x $y
        }
      }
      set site_count [expr { [llength $sites] / 2 }]
      set own [reach_sums $region_points $sites [lrepeat $site_count 1] $plan_wide_reach]
      set flops 0
      set gates 0
      set fewest ""
      set feasible 1
      foreach count $own flops_before $earlier_flops gates_before $earlier_gates {
        set flops_short [expr { $flops_needed - $flops_before }]
        set gates_short [expr { $gates_needed - $gates_before }]
        if { $flops_short <= 0 && $gates_short <= 0 } {
          continue
        }
        if { $count == 0 } {
          set feasible 0
          break
        }
        if { $fewest eq "" || $count < $fewest } {
          set fewest $count
        }
        set flops [expr { max($flops, int(ceil(double($flops_short) / $count))) }]
        set gates [expr { max($gates, int(ceil(double($gates_short) / $count))) }]
      }
      if { !$feasible } {
        puts [format "spares:   %d by %d tiles, %d sites, a logic bin with no cluster in wide reach" $columns $rows $site_count]
        continue
      }
      set mix [gate_mix $gates $family_use]
      set gates [tcl::mathop::+ {*}[dict values $mix]]
      set pins [expr { $flops * $inputs($flop_cell) }]
      foreach {family cell patterns} $families {
        incr pins [expr { [dict get $mix $family] * $inputs($cell) }]
      }
      set ties [expr { ($pins + $tie_loads - 1) / $tie_loads }]
      set cells [expr { $site_count * ($flops + $gates + $ties) }]
      puts [format "spares:   %d by %d tiles, %d sites, fewest in wide reach %s, %d flops and %d gates each, %d cells with ties" \
        $columns $rows $site_count [expr { $fewest eq "" ? "-" : $fewest }] $flops $gates $cells]
      if { $best eq "" || $cells < [lindex $best 0] } {
        set best [list $cells $columns $rows $sites $flops $mix]
      }
    }
  }
  if { $best eq "" } {
    error "spares: no grid serves $region"
  }
  lassign $best cells columns rows sites flops mix
  set gates [tcl::mathop::+ {*}[dict values $mix]]
  puts [format "spares: %s takes %d by %d tiles, %d clusters of %d flops and %d gates" \
    $region $columns $rows [expr { [llength $sites] / 2 }] $flops $gates]
  set plan($region) [list $sites $flops $mix]
  lappend all_sites {*}$sites
  lappend all_flops {*}[lrepeat [expr { [llength $sites] / 2 }] $flops]
  lappend all_gates {*}[lrepeat [expr { [llength $sites] / 2 }] $gates]
}

# Place the clusters
# Set every cell of a cluster on its site and let detailed placement spread them.
# Tie each run of up to 8 inputs to a tie cell of its own, which keeps the nets within
# the Liberty fanout limit. RESET_B is tied low with the rest, so a spare flop sits in
# reset with Q low, and its clock pin stays off the clock tree.
set tie_master [$db findMaster $tie_cell]
set clusters 0
set made [dict create]
set untouchable {}
foreach region $regions {
  if { ![info exists plan($region)] } {
    continue
  }
  lassign $plan($region) sites flops mix
  set index 0
  foreach {x y} $sites {
    set cluster [format %s_%02d $region $index]
    incr index
    incr clusters
    set site_x [expr { int($x * $dbu) }]
    set site_y [expr { int($y * $dbu) }]
    set members {}
    for { set number 0 } { $number < $flops } { incr number } {
      lappend members [list flop $flop_cell $number]
    }
    foreach {family cell patterns} $families {
      for { set number 0 } { $number < [dict get $mix $family] } { incr number } {
        lappend members [list $family $cell $number]
      }
    }

    # Create the cells
    set pins {}
    foreach member $members {
      lassign $member family cell number
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${cluster}_${family}_$number]
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
      lappend untouchable $inst
      dict incr made $cell
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
          lappend pins $iterm
        }
      }
    }

    # Tie the inputs
    set tie_index 0
    for { set first 0 } { $first < [llength $pins] } { incr first $tie_loads } {
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$tie_index]
      $tie setLocation $site_x $site_y
      $tie setPlacementStatus PLACED
      lappend untouchable $tie
      dict incr made $tie_cell
      set net [odb::dbNet_create $block spare_${cluster}_tie_$tie_index]
      [$tie findITerm $tie_output] connect $net
      foreach iterm [lrange $pins $first [expr { $first + $tie_loads - 1 }]] {
        $iterm connect $net
      }
      lappend untouchable $net
      incr tie_index
    }
  }
}

# Join the supply pins
global_connect

# Keep repair off the spares
# Set dont_touch only once the ties are connected, since the database refuses any
# connection to a dont_touch instance. The spare flops take it too, which the clock
# tree hooks accept only while their clock pins stay on the tie nets. A dont_touch flop
# on the clock net stopped them with ODB-0370.
foreach object $untouchable {
  $object setDoNotTouch 1
}

# Summary
set spare_cells [tcl::mathop::+ {*}[dict values $made]]
foreach region $regions {
  if { [info exists plan($region)] } {
    lassign $plan($region) sites flops mix
    puts [format "spares: %-8s %2d clusters, each %d flops, %s" $region [expr { [llength $sites] / 2 }] $flops \
      [join [lmap {family count} $mix { list $family $count }] {, }]]
  }
}
puts "spares: made [join [lmap {cell count} $made { list $cell $count }] {, }]"
puts [format "spares: %d clusters, %d spare cells, %.2f%% of the %d logic cells, in %.1f s" $clusters $spare_cells \
  [expr { 100.0 * $spare_cells / $logic_cells }] $logic_cells [expr { ([clock milliseconds] - $spares_started) / 1000.0 }]]
