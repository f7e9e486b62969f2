# Base layout read at 120 MHz

# Run one mode a session, at the slow corner:
#   MODE=func ODB=... SPEF=... OUT=... openroad -exit -no_init scripts/timing_120.tcl
set mode $::env(MODE)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)

# Read the constraints at 8.3333 ns, or at PERIOD if it is set
set ::acq_clk_period 8.3333
if { [info exists ::env(PERIOD)] } {
  set ::acq_clk_period $::env(PERIOD)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
switch $mode {
  func {
    read_sdc [file dirname [info script]]/../constraints/acq_func.sdc
  }
  shift {
    read_sdc [file dirname [info script]]/../constraints/acq_shift.sdc
  }
  default {
    error "timing_120: unknown mode $mode"
  }
}
set_propagated_clock [all_clocks]
if { ![file exists $::env(SPEF)] } {
  error "timing_120: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
puts "timing_120: $mode mode, clk period [get_property [get_clocks clk] period] ns"

# Name the group of an endpoint
# Ports form their own groups, and registers group by their unit, with each street's
# adder and capture registers apart from its SRAM inputs.
proc endpoint_group { pin } {
  if { [$pin is_top_level_port] } {
    regsub {\[.*} [get_full_name $pin] {} name
    return "port $name"
  }
  set instance [get_full_name [$pin instance]]
  set cell [get_property [$pin instance] ref_name]
  if { [string match RM_IHPSG13* $cell] } {
    return "SRAM input"
  }
  if { [regexp {^(g_street\\?\[\d\\?\]\.u_street|g_[a-z]+\\?\[\d+\\?\]\.[a-z_]+|u_[a-z_]+)} $instance unit] } {
    regsub -all {\\} $unit {} unit
    regsub {\[\d+\]} $unit {[*]} unit
    return $unit
  }
  return "other"
}

# Collect the endpoints near the limit and the worst paths of those that fail
set near_limit 0.3
set ends [find_timing_paths -path_delay max -slack_max $near_limit -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set instances [dict create]
set groups [dict create]
set failing [dict create]
set near [dict create]
set failing_count 0
set worst_slack ""
set total_negative 0.0
foreach end $ends {
  set slack [get_property $end slack]
  set group [endpoint_group [$end pin]]
  dict incr near $group
  if { ![dict exists $groups $group] } {
    dict set groups $group [list $slack [get_full_name [$end pin]] [[$end pin] is_top_level_port]]
    dict set failing $group 0
  }
  if { $slack >= 0.0 } {
    continue
  }
  incr failing_count
  dict incr failing $group
  if { $worst_slack eq "" } {
    set worst_slack $slack
  }
  set total_negative [expr {$total_negative + $slack}]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set instance [$pin instance]
    if { [string match RM_IHPSG13* [get_property $instance ref_name]] } {
      continue
    }
    dict set instances [get_full_name $instance] 1
  }
}
set instance_count [dict size $instances]
puts "timing_120: $failing_count failing setup endpoints, $instance_count instances on their worst paths"

# Read the output ports that stay clear of the limit
foreach {group ports} {"port smp_ready" smp_ready "port rpt_data" rpt_data* "port rpt_valid" rpt_valid} {
  if { ![dict exists $groups $group] } {
    set end [lindex [find_timing_paths -path_delay max -to [get_ports $ports]] 0]
    if { $end ne "" } {
      dict set groups $group [list [get_property $end slack] [get_full_name [$end pin]] 1]
      dict set failing $group 0
      dict set near $group 0
    }
  }
}

puts "timing_120: counting standard cells"
set total 0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if { ![string match {*fill*} $master] && ![string match {*decap*} $master] && ![string match {*tap*} $master] && ![string match RM_IHPSG13* $master] } {
    incr total
  }
}

puts "timing_120: $total standard cells"

# Report by group
set report [open $::env(OUT) w]
puts $report "mode $mode, slow corner, clk period [format %.4f [get_property [get_clocks clk] period]] ns"
if { $worst_slack ne "" } {
  puts $report "worst setup slack [format %.3f $worst_slack] ns, total negative slack [format %.3f $total_negative] ns"
} else {
  puts $report "worst setup slack above 0, total negative slack 0"
}
puts $report "failing endpoints $failing_count, endpoints below +$near_limit ns [llength $ends]"
puts $report "instances on their worst paths $instance_count of $total standard cells ([format %.2f [expr {100.0 * $instance_count / $total}]]%)"
puts $report ""
puts $report [format "%-34s %8s %8s %10s  %s" group failing "< +$near_limit" "worst ns" "worst endpoint"]
# Path objects do not outlive the next search, so the groups keep names and slacks.
dict for {group worst} $groups {
  lassign $worst slack pin
  puts $report [format "%-34s %8d %8d %10.3f  %s" $group [dict get $failing $group] [dict get $near $group] $slack $pin]
}
puts $report ""
dict for {group worst} $groups {
  lassign $worst slack pin is_port
  if { [dict get $failing $group] == 0 } {
    continue
  }
  if { $is_port } {
    set to [get_ports $pin]
  } else {
    set to [get_pins $pin]
  }
  puts $report "worst path of group $group"
  close $report
  sta::redirect_file_append_begin $::env(OUT)
  report_checks -path_delay max -to $to -format full -fields {fanout cap slew} -digits 3
  sta::redirect_file_end
  set report [open $::env(OUT) a]
}
close $report
puts "timing_120: wrote $::env(OUT)"
