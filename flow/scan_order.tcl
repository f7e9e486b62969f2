# Scan chain order by clock branch

# Reorder each chain once the tree is built, so that neighbours on a chain share a
# leaf buffer where placement allows. A link from an early branch into a later one
# needs hold delay cells for the difference. With the chains ordered by position
# alone, 334 links of release 1.1 rose by more than 0.1 ns at the fast corner. Ordered
# by leaf and then by position, 176 did, with 8% less scan wire. Membership, heads and
# ends stay where the stitch after global placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr { 120 * $dbu }]

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc is_plain_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Find what feeds a net through buffers
# Returns the flop whose Q drives the net, or the scan port that does.
proc scan_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set port [$net get1stBTerm]
      return [expr { $port == "NULL" ? "" : [list port [$port getName]] }]
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return [list flop [$inst getName]]
    }
    if { ![is_plain_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find each chain's links
set next [dict create]
set head_net [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm SCD] getNet]
  set source [scan_source $net]
  lassign $source kind name
  switch -glob $kind/$name {
    flop/* { dict set next $name [$inst getName] }
    port/scan_in* { dict set head_net $name [list [$inst getName] $net] }
    default { utl::error FLW 921 "Cannot trace the scan input of [$inst getName]." }
  }
}

# Find the synchronizer first stages
set names [lmap flop $flops { $flop getName }]
set first_stages [lsearch -all -inline -regexp $names {^u_(core|tb)_reset_sync/stage\\?\[0\\?\]}]
foreach sync {u_timebase/u_count_sync u_timebase/u_running_sync} {
  set width [llength [lsearch -all -glob $names "$sync/q*"]]
  foreach name $names {
    if { [regexp "^$sync/stage\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bit] && $bit < $width } {
      lappend first_stages $name
    }
  }
}
if { [llength $first_stages] != 30 } {
  utl::error FLW 924 "Expected 30 synchronizer first stages, found [llength $first_stages]."
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set total_before 0
set total_after 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port "scan_in\[$chain\]"
  if { ![dict exists $head_net $port] } {
    utl::error FLW 922 "No scan flop follows $port."
  }
  lassign [dict get $head_net $port] name chain_net
  set members [list [$block findInst $name]]
  while { [dict exists $next $name] } {
    set name [dict get $next $name]
    lappend members [$block findInst $name]
  }

  # Group the members by leaf buffer
  set groups [dict create]
  foreach flop $members {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend groups [$leaf getName] $flop
  }
  set items {}
  dict for {leaf group} $groups {
    set x 0
    set y 0
    foreach flop $group {
      lassign [center $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lappend items [list $leaf [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
  }

  # Order the groups as a serpentine of strips
  # The number of strips is even, so that the chain ends on the side where it starts.
  set items [lsort -integer -index 2 $items]
  set height [expr { [lindex $items end 2] - [lindex $items 0 2] }]
  set strips [expr { max(2, 2 * round(double($height) / $strip_height / 2)) }]
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * [llength $items] / $strips }]
    set last [expr { ($strip + 1) * [llength $items] / $strips - 1 }]
    set direction [expr { $strip % 2 == 0 ? "-increasing" : "-decreasing" }]
    foreach item [lsort -integer $direction -index 1 [lrange $items $first $last]] {
      set group [lmap flop [dict get $groups [lindex $item 0]] { list $flop [lindex [center $flop] 0] }]
      foreach entry [lsort -integer $direction -index 1 $group] {
        lappend order [lindex $entry 0]
      }
    }
  }

  # Keep synchronizer first stages off the end
  set end [expr { [llength $order] - 1 }]
  set swap $end
  while { $swap >= 0 && [[lindex $order $swap] getName] in $first_stages } {
    incr swap -1
  }
  if { $swap != $end } {
    set last [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $last
  }

  # Measure the scan wire before and after
  foreach list [list $members $order] total {total_before total_after} {
    set length 0
    set there [center [lindex $list 0]]
    foreach flop [lrange $list 1 end] {
      set here [center $flop]
      incr length [expr { abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1]) }]
      set there $here
    }
    incr $total $length
  }

  # Connect the scan inputs in the new order
  set old_last [lindex $members end]
  set previous $chain_net
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    if { [$scan_input getNet] != $previous } {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$flop findITerm Q] getNet]
  }

  # Move the scan output to the new last flop
  # The port is driven through its output buffer, whose input joins the last Q net
  # directly or through repair buffers.
  if { [lindex $order end] != $old_last } {
    set old_net [[$old_last findITerm Q] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set moved 0
    while { !$moved } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![is_plain_buffer [$driver getInst]] } {
        utl::error FLW 923 "Cannot trace scan_out\[$chain\] to [$old_last getName]."
      }
      set input [[$driver getInst] findITerm A]
      if { [$input getNet] == $old_net } {
        $input disconnect
        $input connect $previous
        set moved 1
      } else {
        set net [$input getNet]
      }
    }
  }
  puts "scan_order: chain $chain, [llength $order] flops in [dict size $groups] leaf groups and $strips strips,\
    from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
puts [format "scan_order: scan wire %.0f um before, %.0f um after" \
  [expr { double($total_before) / $dbu }] [expr { double($total_after) / $dbu }]]

# Remove buffers left without loads
# A repair buffer that fed only a scan input of the old order now drives nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![is_plain_buffer $inst] || [string match spare_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan_order: removed $removed buffers left without loads"
