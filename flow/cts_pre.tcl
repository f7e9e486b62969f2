# Clock tree preparation

# Take the bank clock pins off clk, so that the tree builder balances only the
# registers. The post-tree hook taps each street's branch for them.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  foreach pin_name { A_CLK B_CLK } {
    set iterm [$inst findITerm $pin_name]
    lappend ::bank_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_pre: took [llength $::bank_clock_pins] bank clock pins off the clock net"

# Field geometry
source [file join [file dirname [info script]] field.tcl]

# Zone taps
# Split the clock pin's loads into the south band, the west strip and the four
# streets, each a rectangle, and drive each zone from a tap buffer of its own. The
# tree builder spreads one tree over the whole core, and its branches then crossed the
# banks, where Metal1 to Metal4 are blocked. The taps of the streets sit at their
# mouths and the others at the foot of the west strip, so the trunk between the clock
# pin and the taps stays in the west strip.
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set zone_loads [dict create]
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set zone west
  if { $y < $::field_bottom } {
    set zone south
  } elseif { $x >= $::field_west } {
    foreach street [array names ::street_bottom] {
      if { $y >= $::street_bottom($street) && $y <= $::street_top($street) } {
        set zone street_$street
      }
    }
  }
  dict lappend zone_loads $zone $iterm
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set mouth_x [expr { $::field_west - 40 * $dbu }]
set foot_y [expr { $::field_bottom - 40 * $dbu }]
set ::clock_tap_nets {}
dict for {zone loads} $zone_loads {
  if { [regexp {street_(\d)} $zone -> street] } {
    set location [list $mouth_x [expr { ($::street_bottom($street) + $::street_top($street)) / 2 }]]
  } elseif { $zone eq "west" } {
    set location [list $mouth_x [expr { $::field_bottom + 40 * $dbu }]]
  } else {
    set location [list $mouth_x $foot_y]
  }
  set tap [odb::dbInst_create $block $tap_master clock_tap_$zone]
  $tap setLocation {*}$location
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clock_tap_${zone}_net]
  $tap_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $clock_net
  [$tap findITerm X] connect $tap_net
  lappend ::clock_tap_nets [$tap_net getName]
  puts "cts_pre: tap $zone drives [llength $loads] clock pins"
}

# Build the trunk, each zone and each gated branch
# A clock gate with up to 8 registers drives them through one small buffer among them.
# The tree builder would add a root and two branch buffers for that single leaf, and
# the gate alone gave a slew of 1 ns at the slow corner.
set clock_nets [concat [list [$clock_net getName]] $::clock_tap_nets]
set leaf_master [[ord::get_db] findMaster $::env(CTS_SINK_BUF)]
set leaves 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap it [$gated_net getITerms] { expr { [$it isOutputSignal] ? [continue] : $it } }]
  if { [llength $sinks] > $::env(CTS_CLUSTER_SIZE) } {
    lappend clock_nets [$gated_net getName]
    continue
  }
  set xs [lmap it $sinks { lindex [$it getAvgXY] 1 }]
  set ys [lmap it $sinks { lindex [$it getAvgXY] 2 }]
  set leaf [odb::dbInst_create $block $leaf_master clock_leaf_$leaves]
  $leaf setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clock_leaf_${leaves}_net]
  $leaf_net setSigType CLOCK
  foreach it $sinks {
    $it disconnect
    $it connect $leaf_net
  }
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm X] connect $leaf_net
  incr leaves
}
lappend clock_nets [[[$block findBTerm tb_clk] getNet] getName]
puts "cts_pre: $leaves clock gates drive their registers through one leaf buffer"

# Size the tree for power
# The tree builder takes the kit's largest buffer when it is given none, and a
# leaf of 8 registers needs a small one. Leave out its balancing loads, which only
# draw power.
# Pass the names as plain words, since the tree builder reads braces as part of a name.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_buffer $::env(CTS_SINK_BUF) -dont_use_dummy_load \
  -clk_nets [join $clock_nets " "]]
puts "cts_pre: [llength $clock_nets] clock nets for the tree builder"
