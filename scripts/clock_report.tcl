# Clock insertion and skew by group

# Run one corner a session, as sign-off does:
#   CORNER=slow ODB=... SDC=... [SPEF=...] openroad -exit -no_init scripts/clock_report.tcl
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
    error "clock_report: unknown corner $corner"
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Latest rising arrival at a clock pin, in ns
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set time [expr { [$path arrival] * 1e9 }]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Summarize a group
set failures 0
proc report_group { name pins } {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if { $time eq "" } {
      puts "clock_report: $name: no clock arrival at [get_full_name $pin]"
      incr ::failures
      continue
    }
    lappend times $time
  }
  if { [llength $times] == 0 } {
    puts "clock_report: $name: no pins"
    incr ::failures
    return {}
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "%-28s %6d pins  min %.3f  mean %.3f  max %.3f  skew %.3f ns" \
    $name [llength $times] $minimum $mean $maximum [expr { $maximum - $minimum }]]
  return [list $minimum $mean $maximum]
}

# Collect the groups
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "name == A_CLK || name == B_CLK"]
set clk_registers {}
set tb_registers {}
foreach pin [all_registers -clock_pins -clock clk] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne $sram } {
    lappend clk_registers $pin
  }
}
set tb_registers [all_registers -clock_pins -clock tb_clk]

set port_registers {}
foreach register [get_fanout -from [get_ports {smp_valid smp_data[*] rpt_ready}] -endpoints_only -only_cells] {
  lappend port_registers {*}[get_pins -of_objects $register -filter "name == CLK"]
}
foreach register [get_fanin -to [get_ports {smp_ready rpt_valid rpt_data[*]}] -startpoints_only -only_cells] {
  lappend port_registers {*}[get_pins -of_objects $register -filter "name == CLK"]
}
set port_registers [lsort -unique $port_registers]

# Report by group
puts "clock_report: corner $corner"
set registers [report_group "clk registers" $clk_registers]
set banks [report_group "clk bank clock pins" $sram_pins]
set ports [report_group "clk port registers" $port_registers]
report_group "tb_clk registers" $tb_registers
for { set street 0 } { $street < 4 } { incr street } {
  set street_registers {}
  foreach pin $clk_registers {
    if { [string first "g_street\[$street\]" [get_full_name $pin]] == 0 } {
      lappend street_registers $pin
    }
  }
  set street_banks {}
  foreach pin $sram_pins {
    if { [string first "g_street\[$street\]" [get_full_name $pin]] == 0 } {
      lappend street_banks $pin
    }
  }
  set street_times [report_group "street $street registers" $street_registers]
  set bank_times [report_group "street $street bank clock pins" $street_banks]
  if { [llength $street_times] && [llength $bank_times] } {
    puts [format "street %d bank lead %.3f ns" $street [expr { [lindex $street_times 1] - [lindex $bank_times 1] }]]
  }
}

# Judge the port registers at the slow corner
set port_limit 1.9
if { $corner eq "slow" && [llength $ports] } {
  if { [lindex $ports 2] > $port_limit } {
    puts [format "clock_report: port registers clocked by %.3f ns, over %.1f ns" [lindex $ports 2] $port_limit]
    incr failures
  }
}

if { $failures } {
  puts "clock_report: FAIL $failures"
  exit 1
}
puts "clock_report: PASS"
