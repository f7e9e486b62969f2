# Hand-off constraints against sign-off

# Run one mode and corner a session, in plain sta:
#   CORNER=slow NETLIST=... SPEF=... SDC=... REFERENCE=.../sta.tsv sta -no_init -exit scripts/check_sdc.tcl
# REFERENCE is the sign-off command's table of that mode and corner, whose slack rows
# give each endpoint's worst path with its start point.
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
    error "check_sdc: unknown corner $corner"
  }
}
read_verilog $::env(NETLIST)
link_design acq
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set groups { smp_* rpt_* scan_* }
set tolerance 0.02

# Name the port on a path, or nothing
proc path_port { start end } {
  foreach group $::groups {
    foreach name [list $start $end] {
      if { [string match $group $name] } {
        return [list $group $name]
      }
    }
  }
  return ""
}

# Keep the worst slack of each port
proc keep { store port side slack } {
  upvar $store table
  lassign $port group name
  if { ![dict exists $table $name $side] || $slack < [dict get $table $name $side] } {
    dict set table $name $side $slack
    dict set table $name group $group
  }
}

# Read sign-off's worst slack of each port
set reference [dict create]
set table [open $::env(REFERENCE)]
set rows 0
while { [gets $table line] >= 0 } {
  set fields [split $line \t]
  if { [lindex $fields 0] ne "slack" } {
    continue
  }
  incr rows
  lassign $fields - side - - slack end start
  set port [path_port $start $end]
  if { $port ne "" } {
    keep reference $port $side $slack
  }
}
close $table
if { $rows == 0 } {
  puts "check_sdc: no slack rows in $::env(REFERENCE)"
  exit 1
}

# Time each endpoint's worst path here
set measured [dict create]
foreach side { max min } {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [path_port [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if { $port ne "" } {
      keep measured $port $side [get_property $path slack]
    }
  }
}

# Compare each port, then report each group's worst
set failures 0
set compared 0
set largest 0.0
set largest_at ""
set worst [dict create]
foreach name [lsort -dictionary -unique [concat [dict keys $reference] [dict keys $measured]]] {
  foreach side { max min } {
    set in_reference [dict exists $reference $name $side]
    set in_session [dict exists $measured $name $side]
    if { !$in_reference && !$in_session } {
      continue
    }
    if { !$in_reference || !$in_session } {
      puts "check_sdc: FAIL $name $side: a worst path in [expr { $in_session ? {this session} : {sign-off} }] only"
      incr failures
      continue
    }
    set signoff [dict get $reference $name $side]
    set here [dict get $measured $name $side]
    incr compared
    if { abs($here - $signoff) > $largest } {
      set largest [expr { abs($here - $signoff) }]
      set largest_at "$name $side"
    }
    if { abs($here - $signoff) > $tolerance } {
      puts [format "check_sdc: FAIL %s %s: hand-off %.3f, sign-off %.3f ns" $name $side $here $signoff]
      incr failures
    }
    set group [dict get $measured $name group]
    foreach {key value} [list $group,$side,here $here $group,$side,signoff $signoff] {
      if { ![dict exists $worst $key] || $value < [dict get $worst $key] } {
        dict set worst $key $value
      }
    }
  }
}
foreach group $groups {
  foreach side { max min } {
    if { ![dict exists $worst $group,$side,here] } {
      puts "check_sdc: FAIL $group $side: no port of the group on a worst path"
      incr failures
      continue
    }
    puts [format "check_sdc: %-7s %s  hand-off %8.3f  sign-off %8.3f ns" $group $side \
      [dict get $worst $group,$side,here] [dict get $worst $group,$side,signoff]]
  }
}
if { $failures > 0 } {
  puts "check_sdc: $failures port figures differ by more than $tolerance ns or are missing, of $compared compared"
  exit 1
}
puts [format "check_sdc: %d port figures within %.2f ns of sign-off, %s corner, largest difference %.4f ns at %s" \
  $compared $tolerance $corner $largest $largest_at]
