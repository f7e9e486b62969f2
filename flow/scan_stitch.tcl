# Scan chain stitching

# Trace a clock pin to its port
proc clock_port { net } {
  while { $net != "NULL" } {
    set port [$net get1stBTerm]
    if { $port != "NULL" && [$port getIoType] == "INPUT" } {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_slgcp_* { set net [[[$driver getInst] findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_clkbuf_* { set net [[[$driver getInst] findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Find a cell's center
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops as a serpentine of strips, each strip about strip_height high, with an even
# number of strips so that the chain ends on the side where it starts.
proc serpentine { flops strip_height } {
  set by_y [lsort -integer -index 2 [lmap flop $flops { list $flop {*}[center $flop] }]]
  set height [expr { [lindex $by_y end 2] - [lindex $by_y 0 2] }]
  set strips [expr { max(2, 2 * round(double($height) / $strip_height / 2)) }]
  set count [llength $by_y]
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $count / $strips }]
    set last [expr { ($strip + 1) * $count / $strips - 1 }]
    set direction [expr { $strip % 2 == 0 ? "-increasing" : "-decreasing" }]
    foreach entry [lsort -integer $direction -index 1 [lrange $by_y $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops and their clocks
set clk_flops {}
set tb_clk_flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk { lappend clk_flops $inst }
    tb_clk { lappend tb_clk_flops $inst }
    default { utl::error FLW 911 "Cannot trace the clock of [$inst getName] to clk or tb_clk." }
  }
}
puts "Scan stitch: [llength $clk_flops] clk flops, [llength $tb_clk_flops] tb_clk flops"

# Find the synchronizer first stages
# The timebase synchronizers flatten stage as {stage 2, stage 1}, so the first WIDTH bits
# of stage are the first stage, WIDTH being the number of q bits.
set flops [concat $clk_flops $tb_clk_flops]
set first_stages {}
foreach sync {u_timebase/u_count_sync u_timebase/u_running_sync} {
  set width [llength [lsearch -all -glob [lmap flop $flops { $flop getName }] "$sync/q*"]]
  foreach flop $flops {
    if { [regexp "^$sync/stage\\\\?\\\[(\\d+)\\\\?\\\]" [$flop getName] -> bit] && $bit < $width } {
      lappend first_stages $flop
    }
  }
}
foreach flop $flops {
  if { [regexp {^u_(core|tb)_reset_sync/stage\\?\[0\\?\]} [$flop getName]] } {
    lappend first_stages $flop
  }
}
puts "Scan stitch: [llength $first_stages] synchronizer first stages"
if { [llength $first_stages] != 30 } {
  utl::error FLW 912 "Expected 30 synchronizer first stages, found [llength $first_stages]."
}

# Split clk into bands
# Cut the core into 7 horizontal bands of equal flop count, so that the chains are
# balanced and each stays in its own part of the core.
set strip_height [expr { 40 * $dbu }]
set by_y [lsort -integer -index 1 [lmap flop $clk_flops { list $flop [lindex [center $flop] 1] }]]
set chains {}
for { set band 0 } { $band < 7 } { incr band } {
  set first [expr { $band * [llength $by_y] / 7 }]
  set last [expr { ($band + 1) * [llength $by_y] / 7 - 1 }]
  lappend chains [serpentine [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }] $strip_height]
}
lappend chains [serpentine $tb_clk_flops $strip_height]

# Stitch the chains
set scan_enable [[$block findBTerm scan_en] getNet]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set flops [lindex $chains $chain]

  # Keep synchronizer first stages off the end
  # Swap a first stage back from the end, because a chain that ends on one fails the
  # crossing check at sign-off.
  set end [expr { [llength $flops] - 1 }]
  set swap $end
  while { $swap >= 0 && [lindex $flops $swap] in $first_stages } {
    incr swap -1
  }
  if { $swap != $end } {
    set last [lindex $flops $end]
    lset flops $end [lindex $flops $swap]
    lset flops $swap $last
    puts "Scan stitch: chain $chain swapped [$last getName] off the end"
  }

  # Connect the scan inputs
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  set length 0
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if { $previous == "NULL" } {
      utl::error FLW 914 "[$flop getName] has no net on Q to carry the chain."
    }
    set here [center $flop]
    if { [info exists there] } {
      set length [expr { $length + abs([lindex $here 0] - [lindex $there 0]) \
        + abs([lindex $here 1] - [lindex $there 1]) }]
    }
    set there $here
  }
  unset there

  # Drive scan_out from the last Q
  # The RTL ties scan_out low, so drop its tie cell before the port moves to the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if { ![string match sg13g2_tie* [[$tie getMaster] getName]] } {
      utl::error FLW 913 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if { [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL" } {
        set used 1
      }
    }
    if { !$used } {
      puts "Scan stitch: removed tie cell [$tie getName]"
      odb::dbInst_destroy $tie
    }
  }
  $scan_out connect $previous
  odb::dbNet_destroy $tied

  puts "Scan stitch: chain $chain, [llength $flops] flops, [format %.0f [expr { double($length) / $dbu }]] um\
    from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
