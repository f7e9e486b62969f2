# Bank clock taps and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_cell sg13g2_buf_16

# Size the tree by level
# The tree builder gives every branch its root size. Size each buffer by the registers
# below it instead, so that the few buffers high in the tree, which drive the long
# wires, are large and the many near the leaves stay small. The trunk to the zone taps
# serves thousands and gets the kit's largest buffer.
set sizes [list 512 sg13g2_buf_16 $::env(CTS_LARGE_FANOUT) sg13g2_buf_8]
set ::below [dict create]
proc registers_below { net } {
  if { [dict exists $::below [$net getName]] } {
    return [dict get $::below [$net getName]]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|slgcp)_} $master] } {
      set output [lindex [lmap it [$inst getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0]
      if { [$output getNet] != "NULL" } {
        incr count [registers_below [$output getNet]]
      }
    } else {
      incr count
    }
  }
  dict set ::below [$net getName] $count
  return $count
}
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_buf_* $master] || [string match spare_* $name] } {
    continue
  }
  if { [[[$inst findITerm X] getNet] getSigType] ne "CLOCK" } {
    continue
  }
  if { [string match clock_tap_* $name] || [string match port_clock_* $name] } {
    continue
  }
  set count [registers_below [[$inst findITerm X] getNet]]
  foreach {threshold cell} $sizes {
    if { $count >= $threshold } {
      if { $master ne $cell } {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        dict incr resized $cell
      }
      break
    }
  }
}
dict for {cell count} $resized {
  puts "cts_post: $count tree buffers sized to $cell by the registers below them"
}

# Sharpen the leaves
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner,
# about 0.24 ns at the slow corner here. Step up the buffer that drives any clock pin
# slower than 0.2 ns at the slow corner with wires estimated from placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sharpened 0
foreach step { 1 2 3 } {
  set slow_drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= 0.2 } {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
  }
  if { [dict size $slow_drivers] == 0 } {
    break
  }
  dict for {name inst} $slow_drivers {
    set next [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} \
      [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr sharpened
  }
  estimate_parasitics -placement
}
puts "cts_post: $sharpened leaf buffer steps for clock pin slew"

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach side { max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set worst [expr { max($worst, [$path arrival]) }]
    }
    $paths finish
  }
  return [expr { $worst * 1e9 }]
}

# Group the bank pins by street
set pins_by_street [dict create]
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name
  regexp {g_street\\?\[(\d)\\?\]} $inst_name -> street
  dict lappend pins_by_street $street [[$block findInst $inst_name] findITerm $pin_name]
}

foreach street [lsort [dict keys $pins_by_street]] {
  set bank_pins [dict get $pins_by_street $street]

  # Measure the street's registers
  set arrivals {}
  set registers {}
  foreach inst [$block getInsts] {
    if { [string first "g_street\\\[$street\\\]" [$inst getName]] != 0 } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    foreach it [$inst getITerms] {
      if { [[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "CLK" } {
        lappend arrivals [late_arrival [sta::find_pin [$it getName /]]]
        lappend registers $it
        break
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # Tap the trunk beside the street's zone tap
  # The zone tap sits at the street's mouth, so the bank tap beside it takes its input
  # from the same trunk net in the west strip, and its output runs along the street,
  # and neither crosses a bank. The zone tap and the zone tree below it then give the
  # lead. Below the zone tap the lead was 0.4 ns once the upper levels of the tree were
  # sized by the registers below them.
  set xs [lmap it $bank_pins { [[$it getInst] getBBox] xMin }]
  set ys [lmap it $bank_pins { lindex [$it getAvgXY] 2 }]
  set x [expr { [tcl::mathfunc::min {*}$xs] - 20 * $dbu }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set zone_tap [$block findInst clock_tap_street_$street]
  if { $zone_tap == "NULL" } {
    error "cts_post: no zone tap for street $street"
  }
  set tap [[$zone_tap findITerm A] getNet]
  if { [llength [$tap getITerms]] > 8 } {
    error "cts_post: the trunk net [$tap getName] has no room for the bank tap of street $street"
  }
  set tap_arrival [late_arrival [sta::find_pin [[$tap getFirstOutput] getName /]]]

  # Place the tap buffer at the street's mouth
  set name "bank_clock_tap_$street"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net

  # Drive the east column from a second buffer between the columns
  # One net along the whole street collected 32 antenna diodes in one run and broke
  # the slew limit at the far SRAM clock pins.
  set west_x [tcl::mathfunc::min {*}$xs]
  set east_x [tcl::mathfunc::max {*}$xs]
  set east_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "${name}_east"]
  $east_buffer setLocation [expr { $east_x - 10 * $dbu }] $y
  $east_buffer setPlacementStatus PLACED
  [$east_buffer findITerm A] connect $tap_net
  set east_net [odb::dbNet_create $block "${name}_east_net"]
  $east_net setSigType CLOCK
  [$east_buffer findITerm X] connect $east_net
  foreach it $bank_pins {
    if { [[[$it getInst] getBBox] xMin] == $east_x } {
      $it connect $east_net
    } else {
      $it connect $tap_net
    }
  }
  puts [format "cts_post: street %d registers %d mean %.3f ns, tap on %s at %.3f ns" \
    $street [llength $arrivals] $mean [$tap getName] $tap_arrival]
}

# Port register tap
# Hang the registers on the sample and report ports, and the clock gates above them,
# on a small tree of their own from the clock pin. Pin timing takes the insertion
# delay out of their budgets, so they run ahead of the main tree; sign-off lists them
# under [[timing.offset]].
proc split_by_location { nodes } {
  if { [llength $nodes] <= 8 } {
    return [list $nodes]
  }
  set points [lmap it $nodes { list $it {*}[lrange [$it getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index 2
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] } {
    set index 1
  }
  set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_by_location [lrange $sorted $half end]]]
}

proc build_tree { sinks prefix { top 8 } { cell sg13g2_buf_16 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set nodes $sinks
  set level 0
  while { [llength $nodes] > $top } {
    set next {}
    set index 0
    foreach group [split_by_location $nodes] {
      set xs [lmap it $group { lindex [$it getAvgXY] 1 }]
      set ys [lmap it $group { lindex [$it getAvgXY] 2 }]
      set name "${prefix}_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach it $group {
        $it disconnect
        $it connect $net
      }
      lappend next [$buffer findITerm A]
      incr index
    }
    set nodes $next
    incr level
  }
  return $nodes
}

# Remove tree buffers that no longer drive anything
proc prune_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [$net get1stBTerm] == "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Collect a gated net's sinks below the tree buffers, and remove those buffers
proc take_subtree { net } {
  set sinks {}
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } {
      continue
    }
    set inst [$it getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      lappend sinks {*}[take_subtree $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $it
    }
  }
  return $sinks
}

set port_cells [get_fanout -from [get_ports {smp_valid smp_data[*] rpt_ready}] -endpoints_only -only_cells]
lappend port_cells {*}[get_fanin -to [get_ports {smp_ready rpt_valid rpt_data[*]}] -startpoints_only -only_cells]
set port_sinks {}
set port_gates {}
set port_registers 0
foreach cell [lsort -unique $port_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
    continue
  }
  incr port_registers
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set gate ""
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $driver_master] } {
      set gate $driver_inst
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  if { $gate eq "" } {
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    prune_buffers $old_net
    lappend port_sinks $clock_pin
  } elseif { [lsearch -exact $port_gates $gate] < 0 } {
    lappend port_gates $gate
  }
}

foreach gate $port_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_sinks [take_subtree $gated_net]
  foreach it [build_tree $gate_sinks "port_clock_[$gate getId]" 1] {
    $it disconnect
    $it connect $gated_net
  }
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  prune_buffers $old_net
  lappend port_sinks $clock_pin
}

# Drive the port tree from one buffer beside the clock pin, so that the pin's own net
# gains a single short load.
set clock_port [$block findBTerm clk]
set top_nodes [build_tree $port_sinks port_clock]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] port_clock_root]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$root setLocation [expr { [$pin_box xMax] + 5 * $dbu }] [$pin_box yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect [$clock_port getNet]
set root_net [odb::dbNet_create $block port_clock_root_net]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
foreach it $top_nodes {
  $it disconnect
  $it connect $root_net
}
puts "cts_post: port tap serves $port_registers registers, [llength $port_gates] of them behind gates"

# Fanout repair
# Split every clock buffer's loads into groups of 8 at most. The tree builder puts no
# buffer on branches shorter than the buffer distance, so the root buffer of a small
# tree drove all of its 16 or 32 branch buffers, over the limit of 8.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads [lmap it [$net getITerms] { expr { [$it isOutputSignal] ? [continue] : $it } }]
  if { [llength $loads] <= 8 } {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  foreach it [build_tree $loads "clock_fanout_$split" 8 $cell] {
    $it disconnect
    $it connect $net
  }
  incr split
}
puts "cts_post: split the loads of $split clock buffers"

global_connect

# Order the chains by clock branch
source $::env(ACQ_FLOW_DIR)/scan_order.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(ACQ_SDC)
set_propagated_clock [all_clocks]

# Hold the bank inputs to a larger margin
# The repair gives every endpoint HOLD_SLACK_MARGIN. Release 1.1's bank data inputs
# lost up to 0.07 ns more hold slack once extracted than any register did, so their
# clock pins get that much more hold uncertainty than the 0.05 ns of the constraints.
# This setting lives in the flow alone and reaches the global-route repair through the
# written constraints.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] \
  -filter "name =~ *_CLK"]
set_clock_uncertainty -hold [expr { 0.05 + $::env(BANK_HOLD_MARGIN) }] $bank_clock_pins
estimate_parasitics -placement

# Legalize the tap buffers
detailed_placement

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
