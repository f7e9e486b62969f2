# Test control arrival

# Run one corner a session:
#   CORNER=slow ODB=... SPEF=... SDC=... [OUT=...] openroad -exit -no_init scripts/control_arrival.tcl

# Stop with a message
proc fail { message } {
  puts "control_arrival: FAIL $message"
  exit 1
}

# Check the inputs
foreach name { ODB CORNER SPEF SDC } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "set $name"
  }
}
foreach name { ODB SPEF SDC } {
  if { ![file readable $::env($name)] } {
    fail "cannot read $name $::env($name)"
  }
}
set corner $::env(CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![info exists libraries($corner)] } {
  fail "unknown corner $corner, use slow or fast"
}
lassign $libraries($corner) cell_lib sram_corner
set liberty_files [list $platform_lib/$cell_lib.lib $sram_lib/${sram}_$sram_corner.lib]
foreach file $liberty_files {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# Read the layout
puts "control_arrival: corner $corner, $cell_lib and ${sram}_$sram_corner"
foreach file $liberty_files {
  read_liberty $file
}
puts "control_arrival: reading $::env(ODB)"
read_db $::env(ODB)
puts "control_arrival: reading $::env(SPEF)"
read_spef $::env(SPEF)

# Read the sign-off constraints
# Read them as sign-off does, with the test controls held, and then free the two
# controls, so that the clocks, drivers and derates stay those of sign-off.
puts "control_arrival: reading $::env(SDC)"
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set controls { scan_en test_mode }
foreach control $controls {
  if { [get_ports -quiet $control] eq "" } {
    fail "no port $control"
  }
}
unset_case_analysis [get_ports $controls]
foreach control $controls {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $control]]]
  if { $value ne "X" } {
    fail "$control still holds $value"
  }
}
foreach clock { clk tb_clk } {
  if { [get_clocks -quiet $clock] eq "" } {
    fail "no clock $clock in $::env(SDC)"
  }
  puts [format "control_arrival: clock %s, period %.4f ns, propagated" $clock [get_property [get_clocks $clock] period]]
}

# Time each control from the pin
# The input delay names clk for both, and the launch edge is subtracted again below,
# so that tb_clk loads count from the same change at the pin. The SDC's buf_4 driver
# stays on the controls and the clocks alike, so that both count from its input, as
# the port budgets do.
set_input_delay 0.0 -clock clk [get_ports $controls]

# Name the kind of a load pin
proc load_kind { pin } {
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  set name [get_property $pin lib_pin_name]
  if { [string match sg13g2_antennanp* $cell] } {
    return "antenna diode"
  }
  if { [string match sg13g2_sdf* $cell] && $name eq "SCE" } {
    return "flop SE"
  }
  if { [string match sg13g2_slgcp* $cell] && ($name eq "SCE" || $name eq "GATE") } {
    return "gate enable"
  }
  if { [regexp {^u_(core|tb)_reset_sync/} [get_full_name $instance]] } {
    return "reset bypass"
  }
  return "other"
}

# Collect the loads behind the buffer tree of a net
proc collect_loads { net } {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [$pin instance]
    set kind [load_kind $pin]
    if { $kind eq "other" && [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $instance ref_name]] } {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend loads {*}[collect_loads [get_nets -of_objects $output]]
      }
      continue
    }
    lappend loads [list $pin $kind]
  }
  return $loads
}

# Read the worst path to every checked pin from a port
# Each path gives the arrival from the change at the pin, the library check, the
# clock insertion at the load's clock pin and the clock that captures.
proc checked_pins { port side } {
  set found {}
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if { ![$end is_check] } {
      continue
    }
    set path [$end path]
    set arrival [sta::time_sta_ui [expr { [$path arrival] - [[$path start_path] arrival] }]]
    set check [sta::time_sta_ui [$end margin]]
    set insertion [sta::time_sta_ui [$end target_clk_delay]]
    set clock [get_name [$end target_clk]]
    dict set found [get_full_name [$end pin]] [list $arrival $check $insertion $clock [$end check_role] [$end pin]]
  }
  return $found
}

# Arrival at a pin, latest or earliest over both edges
proc pin_arrival { pin side } {
  set times {}
  foreach edge { rise fall } {
    set time [get_property $pin arrival_${side}_$edge]
    if { $time ne "" && abs($time) < 1e6 } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc pin_label { pin } {
  return "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
}

set results {}
foreach control $controls {
  set port [get_ports $control]
  puts "control_arrival: $control, tracing the loads"

  # Sort the loads by kind
  set loads [collect_loads [get_nets [get_full_name $port]]]
  set counts [dict create "flop SE" 0 "gate enable" 0 "reset bypass" 0 "other" 0 "antenna diode" 0]
  foreach load $loads {
    dict incr counts [lindex $load 1]
  }
  set logic_loads [expr { [llength $loads] - [dict get $counts "antenna diode"] }]
  if { $logic_loads == 0 } {
    fail "$control has no loads"
  }
  puts "control_arrival: $control, $logic_loads loads: [dict get $counts {flop SE}] flop SE,\
    [dict get $counts {gate enable}] gate enable, [dict get $counts {reset bypass}] reset bypass,\
    [dict get $counts other] other, and [dict get $counts {antenna diode}] antenna diodes apart"

  # Find the checks behind the control
  puts "control_arrival: $control, finding the setup and hold checks"
  set late [checked_pins $port max]
  set early [checked_pins $port min]
  puts "control_arrival: $control, [dict size $late] setup and [dict size $early] hold checks"
  if { [dict size $late] == 0 || [dict size $early] == 0 } {
    fail "$control reaches no checked pin"
  }

  # Check that every load has an arrival
  set latest ""
  set earliest ""
  foreach load $loads {
    lassign $load pin kind
    set name [get_full_name $pin]
    set late_arrival [pin_arrival $pin max]
    set early_arrival [pin_arrival $pin min]
    if { $late_arrival eq "" || $early_arrival eq "" } {
      fail "$control: no arrival at load $name"
    }
    if { $kind eq "antenna diode" } {
      continue
    }
    if { $kind in {"flop SE" "gate enable"} } {
      if { ![dict exists $late $name] || ![dict exists $early $name] } {
        fail "$control: no setup or hold check at load $name"
      }
      set late_arrival [lindex [dict get $late $name] 0]
      set early_arrival [lindex [dict get $early $name] 0]
    }
    if { $latest eq "" || $late_arrival > [lindex $latest 0] } {
      set latest [list $late_arrival $pin]
    }
    if { $earliest eq "" || $early_arrival < [lindex $earliest 0] } {
      set earliest [list $early_arrival $pin]
    }
  }
  puts [format "control_arrival: %s, latest load %.3f ns at %s" $control {*}[lreplace $latest 1 1 [pin_label [lindex $latest 1]]]]
  puts [format "control_arrival: %s, earliest load %.3f ns at %s" $control {*}[lreplace $earliest 1 1 [pin_label [lindex $earliest 1]]]]

  # Settle and hold at every checked pin
  # The setup side takes the latest arrival against the earliest clock insertion, and
  # the hold side the earliest arrival against the latest.
  set table {}
  set worst [dict create]
  dict for {name late_check} $late {
    if { ![dict exists $early $name] } {
      fail "$control: $name has a setup check and no hold check"
    }
    lassign $late_check late_arrival setup early_insertion clock role pin
    lassign [dict get $early $name] early_arrival hold late_insertion
    set settle [expr { $late_arrival + $setup - $early_insertion }]
    set stay [expr { $late_insertion + $hold - $early_arrival }]
    set row [list $name [get_property [$pin instance] ref_name] $role $clock $late_arrival $early_arrival \
      $setup $hold $early_insertion $late_insertion $settle $stay]
    lappend table $row
    foreach key [list "$clock latest" "$clock settle" "$clock stay" "all latest" "all earliest" "all settle" "all stay"] column {4 10 11 4 5 10 11} {
      set value [lindex $row $column]
      if { [string match "*earliest" $key] } {
        set value [expr { -$value }]
      }
      if { ![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $value $row]
      }
    }
  }
  dict for {name early_check} $early {
    if { ![dict exists $late $name] } {
      fail "$control: $name has a hold check and no setup check"
    }
  }

  # Report the checked pins
  lassign [lindex [dict get $worst "all latest"] 1] name cell role clock late_arrival early_arrival setup hold early_insertion late_insertion
  puts [format "control_arrival: %s, latest checked pin %.3f ns at %s (%s), %s %.3f ns to %s, clock insertion %.3f to %.3f ns" \
    $control $late_arrival $name $cell $role $setup $clock $early_insertion $late_insertion]
  lassign [lindex [dict get $worst "all earliest"] 1] name cell role clock late_arrival early_arrival
  puts [format "control_arrival: %s, earliest checked pin %.3f ns at %s (%s)" $control $early_arrival $name $cell]
  foreach clock { clk tb_clk all } {
    if { ![dict exists $worst "$clock settle"] } {
      continue
    }
    lassign [dict get $worst "$clock settle"] settle row
    lassign [dict get $worst "$clock stay"] stay stay_row
    puts [format "control_arrival: %s, %s: settle %.3f ns before the edge (at %s), hold %.3f ns after it (at %s)" \
      $control $clock $settle [lindex $row 0] $stay [lindex $stay_row 0]]
  }
  lassign [dict get $worst "all settle"] settle
  lassign [dict get $worst "all stay"] stay
  lappend results [list $control $logic_loads [dict get $counts "flop SE"] [dict get $counts "gate enable"] \
    [dict get $counts "reset bypass"] [dict get $counts other] [dict size $late] \
    [lindex $latest 0] [lindex $earliest 0] $settle $stay]

  # Write every checked pin
  if { [info exists ::env(OUT)] && $::env(OUT) ne "" } {
    set file [file rootname $::env(OUT)]_$control.csv
    set stream [open $file w]
    puts $stream "pin,cell,check,clock,latest,earliest,setup,hold,insertion_early,insertion_late,settle,hold_after"
    foreach row [lsort -real -decreasing -index 10 $table] {
      puts $stream [join [concat [lrange $row 0 3] [lmap value [lrange $row 4 end] { format %.4f $value }]] ,]
    }
    close $stream
    puts "control_arrival: wrote $file"
  }
}

# Summary
puts ""
puts [format "%-10s %6s %6s %6s %6s %6s %8s %8s %8s %8s %8s" control loads SE gate bypass other checked latest earliest settle hold]
foreach result $results {
  puts [format "%-10s %6d %6d %6d %6d %6d %8d %8.3f %8.3f %8.3f %8.3f" {*}$result]
}
puts "control_arrival: PASS"
