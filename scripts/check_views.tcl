# Liberty views against the flat timing

# Time the output ports once on the flat layout and once on the Liberty view, one
# corner and one view a session:
#   VIEW=flat CORNER=slow RESULTS=... SPEF=... OUT=... openroad -exit -no_init scripts/check_views.tcl
#   VIEW=model CORNER=slow RESULTS=... OUT=... sta -no_init -exit scripts/check_views.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $libraries($corner) cell_lib sram_corner
read_liberty $platform_lib/$cell_lib.lib
read_liberty $sram_lib/${sram}_$sram_corner.lib

# Read the flat layout or the view in a wrapper
if { $view eq "flat" } {
  read_db $::env(RESULTS)/6_final.odb
  read_spef $::env(SPEF)
} elseif { $view eq "model" } {
  read_liberty $::env(OUT)/acq_$corner.lib
  set netlist [open $::env(RESULTS)/6_final.v]
  set ports {}
  set declarations {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output)\s*(\[[^]]*\])?\s*(\w+);} $line -> direction range name] } {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
      break
    }
  }
  close $netlist
  set wrapper $::env(OUT)/acq_view_$corner.v
  set stream [open $wrapper w]
  puts $stream "module acq_view ([join $ports {, }]);"
  puts $stream [join $declarations "\n"]
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  puts $stream "  acq u_acq ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design acq_view
} else {
  error "check_views: unknown view $view"
}

# Time the outputs against an ideal clock at the pin
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
set checked {smp_ready rpt_valid rpt_data[0] rpt_data[63]}
set_output_delay 0.0 -clock clk [get_ports $checked]
set arrivals {}
foreach port $checked {
  set latest [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]
  set earliest [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]
  dict set arrivals $port [list [expr { $period - $latest }] $earliest]
}

# Keep the flat figures, or compare the view with them
set figures $::env(OUT)/acq_$corner.flat
if { $view eq "flat" } {
  set stream [open $figures w]
  puts $stream $arrivals
  close $stream
  dict for {port times} $arrivals {
    puts [format "check_views: %s flat %s latest %.3f ns, earliest %.3f ns" $corner $port {*}$times]
  }
  exit 0
}
set stream [open $figures]
set flat [read $stream]
close $stream
set failures 0
dict for {port times} $arrivals {
  foreach time $times reference [dict get $flat $port] side {latest earliest} {
    set difference [expr { $time - $reference }]
    set verdict [expr { abs($difference) <= 0.02 ? "ok" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      incr failures
    }
    puts [format "check_views: %s %s %s %s view %.3f ns, flat %.3f ns" $verdict $corner $port $side $time $reference]
  }
}
if { $failures } {
  puts "check_views: $failures figures differ by more than 0.02 ns"
  exit 1
}
puts "check_views: the $corner view matches the flat timing"
