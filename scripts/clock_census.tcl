# Clock tree census

# Run one corner a session:
#   CORNER=slow ODB=... SDC=... [SPEF=...] [ACTIVITY=...] openroad -exit -no_init scripts/clock_census.tcl
# Without SPEF the wires are estimated from placement. ACTIVITY is the sign-off's
# activity file of the workload, and adds a power estimate.
set corner $::env(CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
  slow {
    read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_lib/${sram}_fast_1p32V_m55C.lib
  }
  typical {
    read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $sram_lib/${sram}_typ_1p20V_25C.lib
  }
  default {
    error "clock_census: unknown corner $corner"
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
sta::worst_slack_cmd max
puts "clock_census: $corner corner, wires $wires"

set block [ord::get_db_block]
set failures 0

# Latest and earliest rising arrival at a pin, in ns
proc arrival { pin side } {
  set vertex [lindex [$pin vertices] 0]
  set result ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set time [expr { [[$paths next] arrival] * 1e9 }]
    if { $result eq "" || ($side eq "max" && $time > $result) || ($side eq "min" && $time < $result) } {
      set result $time
    }
  }
  $paths finish
  return $result
}

# Walk each tree from its clock pin
# A buffer, inverter or clock gate on a clock net is a tree cell. A buffer that drives
# nothing is a balancing load of the tree builder. Everything else is a sink.
set census [dict create]
set loads 0
set tree_cells {}
set sinks {}
set fanouts {}
foreach root { clk tb_clk } {
  set port [$block findBTerm $root]
  if { $port == "NULL" } {
    puts "clock_census: no clock pin $root"
    incr failures
    continue
  }
  set front [list [list [$port getNet] 0]]
  while { [llength $front] > 0 } {
    set next {}
    foreach entry $front {
      lassign $entry net level
      set fanout 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_(buf|inv|slgcp)_} $master] } {
          set output [lindex [lmap it [$inst getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0]
          if { [$output getNet] == "NULL" } {
            incr loads
            continue
          }
          dict incr census [list $root $level $master]
          lappend tree_cells $inst
          lappend next [list [$output getNet] [expr { $level + 1 }]]
        } else {
          lappend sinks [list $root $iterm]
        }
      }
      lappend fanouts $fanout
    }
    set front $next
  }
}

# Report the cells by level and size
puts "clock_census: tree cells by clock, level and cell"
dict for {key count} [lsort -stride 2 -index 0 -dictionary $census] {
  lassign $key root level master
  puts [format "  %-7s level %2d  %-18s %5d" $root $level $master $count]
}
set sizes [dict create]
dict for {key count} $census {
  dict incr sizes [lindex $key 2] $count
}
dict for {master count} $sizes {
  puts [format "clock_census: %-18s %5d" $master $count]
}
puts [format "clock_census: %d tree cells, %d balancing loads, %d sinks, largest fanout %d" \
  [llength $tree_cells] $loads [llength $sinks] [tcl::mathfunc::max {*}$fanouts]]

# Report insertion delay and skew at the sinks
foreach root { clk tb_clk } {
  set latest {}
  set earliest {}
  foreach entry $sinks {
    lassign $entry sink_root iterm
    if { $sink_root ne $root } {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    set late [arrival $pin max]
    set early [arrival $pin min]
    if { $late eq "" } {
      continue
    }
    lappend latest $late
    lappend earliest $early
  }
  if { [llength $latest] == 0 } {
    puts "clock_census: no timed sink on $root"
    incr failures
    continue
  }
  set maximum [tcl::mathfunc::max {*}$latest]
  set minimum [tcl::mathfunc::min {*}$earliest]
  set mean [expr { [tcl::mathop::+ {*}$latest] / [llength $latest] }]
  puts [format "clock_census: %-7s %5d timed sinks, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
    $root [llength $latest] $minimum $mean $maximum [expr { $maximum - $minimum }]]
}

# Report the worst slew on the tree
set worst_slew 0.0
set worst_pin ""
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] in { GATE SCE } || [[$iterm getNet] getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [$iterm getName /]
    }
  }
}
foreach entry $sinks {
  set iterm [lindex $entry 1]
  set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [$iterm getName /]
  }
}
puts [format "clock_census: worst clock slew %.3f ns at %s" $worst_slew $worst_pin]

# Report the slew at the registers' clock pins
set register_slew 0.0
set register_pin ""
set over 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > 0.15 } {
    incr over
  }
  if { $slew > $register_slew } {
    set register_slew $slew
    set register_pin [get_full_name $pin]
  }
}
puts [format "clock_census: worst register clock pin slew %.3f ns at %s, %d pins over 0.15 ns" \
  $register_slew $register_pin $over]

# Estimate power with the workload's activity
# Annotate every pin that the activity file names, and let the tool carry the activity
# through the cells that it does not name, such as a new tree's buffers. The file
# counts transitions a second, and the tool a nanosecond.
if { [info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne "" } {
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set annotated 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [info exists ::so::activity($name)] } {
      lassign $::so::activity($name) density duty
      set_power_activity -input_ports [get_ports $name] -density [expr { $density * 1e-9 }] -duty $duty
      incr annotated
    }
  }
  foreach inst [$block getInsts] {
    set prefix [string map {/ .} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set key $prefix.[[$iterm getMTerm] getName]
      if { [info exists ::so::activity($key)] } {
        lassign $::so::activity($key) density duty
        set_power_activity -pins [sta::find_pin [$iterm getName /]] -density [expr { $density * 1e-9 }] -duty $duty
        incr annotated
      }
    }
  }
  puts "clock_census: $annotated pins and ports annotated from the workload"
  if { $annotated == 0 } {
    puts "clock_census: the activity file names no pin of this design"
    incr failures
  }
  set power [sta::design_power [sta::cmd_scene]]

  # Sum the tree cells' power by cell, with their output wires and sink pins
  set by_cell [dict create]
  foreach inst $tree_cells {
    lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] internal switching leakage
    set master [[$inst getMaster] getName]
    lassign [expr { [dict exists $by_cell $master] ? [dict get $by_cell $master] : {0 0.0 0.0} }] count sum_internal sum_switching
    dict set by_cell $master [list [expr { $count + 1 }] [expr { $sum_internal + $internal }] [expr { $sum_switching + $switching }]]
  }
  dict for {master sums} $by_cell {
    lassign $sums count internal switching
    puts [format "clock_census: power of %5d %-16s internal %6.2f mW, switching %6.2f mW" \
      $count $master [expr { $internal * 1e3 }] [expr { $switching * 1e3 }]]
  }
  foreach group { total sequential combinational clock macro } index { 0 1 2 3 4 } {
    puts [format "clock_census: power %-13s %7.2f mW" $group [expr { [lindex $power [expr { $index * 4 + 3 }]] * 1e3 }]]
  }
}

if { $failures > 0 } {
  puts "clock_census: $failures failures"
  exit 1
}
