# Hold delay cells and their margin

# Run one corner and mode a session, each naming the tables of the earlier ones:
#   CORNER=fast MODE=func ODB=... SPEF=... SDC=... OUT=fast_func.tsv [KEEP=0.04] [PRIOR="a.tsv b.tsv"] \
#     openroad -exit -no_init scripts/delay_cells.tcl
# Each chain of delay cells is followed to the pins that it feeds. The hold slack
# there tells how many cells of the chain could go before that check fails, and a
# chain can lose only as many as the tightest corner and mode allow.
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
  default {
    error "delay_cells: unknown corner $corner"
  }
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the chains
# A chain starts at a delay cell whose input is not driven by another one. The spare
# delay cells of the metal-only clusters hold no hold margin, so they count for none.
proc is_delay { inst } {
  return [expr { [string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] }]
}
set chains {}
set cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    incr spare_cells
  }
  if { ![is_delay $inst] } {
    continue
  }
  incr cells
  set input [[$inst findITerm A] getNet]
  set driver [expr { $input == "NULL" ? "NULL" : [$input getFirstOutput] }]
  if { $driver != "NULL" && [is_delay [$driver getInst]] } {
    continue
  }
  lappend chains $inst
}
if { $cells == 0 } {
  puts "delay_cells: no delay cell in $::env(ODB)"
  exit 1
}

# Follow each chain to its loads
# Stop at an open output.
proc chain_cells { inst } {
  set found [list $inst]
  set output [[$inst findITerm X] getNet]
  if { $output == "NULL" } {
    return $found
  }
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] && [is_delay [$iterm getInst]] && [$iterm getInst] ne $inst } {
      lappend found {*}[chain_cells [$iterm getInst]]
    }
  }
  return $found
}

# Count what the hold slack at the loads would spare
# Each chain keeps KEEP ns of hold slack, and its cells are counted at the delay of its
# slowest one, so that removing them never takes more than the count allows.
set keep [expr { [info exists ::env(KEEP)] ? $::env(KEEP) : 0.0 }]
set table [dict create]
set removable_total 0
set kinds [dict create]
foreach start $chains {
  set members [chain_cells $start]
  set worst ""
  set kind ""
  foreach member $members {
    set output [[$member findITerm X] getNet]
    if { $output == "NULL" } {
      continue
    }
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] || [is_delay [$iterm getInst]] } {
        continue
      }
      set pin [sta::find_pin [$iterm getName /]]
      set slack [get_property $pin slack_min]
      if { $slack eq "" || $slack > 1e20 } {
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set kind [expr { [[$iterm getMTerm] getName] in {SCD SCE} ? "scan" : "data" }]
      }
    }
  }
  if { $worst eq "" } {
    continue
  }
  set cell_delay 0.0
  foreach member $members {
    set edge [lindex [get_timing_edges -from [sta::find_pin [$member getName]/A] -to [sta::find_pin [$member getName]/X]] 0]
    set cell_delay [expr { max($cell_delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall]) }]
  }
  set count [llength $members]
  set removable [expr { max(0, min($count, int(floor(($worst - $keep) / max($cell_delay, 0.05))))) }]
  incr removable_total $removable
  dict incr kinds $kind $count
  dict incr kinds ${kind}_removable $removable
  dict set table [$start getName] [list $count $removable]
}

# Write this session's table and take the least of every session
set out [open $::env(OUT) w]
dict for {name values} $table {
  puts $out [join [list $name {*}$values] \t]
}
close $out
set least $table
if { [info exists ::env(PRIOR)] } {
  foreach file $::env(PRIOR) {
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      lassign [split $line \t] name count removable
      if { ![dict exists $least $name] || $removable < [lindex [dict get $least $name] 1] } {
        dict set least $name [list $count $removable]
      }
    }
    close $stream
  }
  set combined 0
  dict for {name values} $least {
    incr combined [lindex $values 1]
  }
  puts "delay_cells: $combined cells could go keeping $keep ns of hold slack in every session so far"
}
puts [format "delay_cells: %s corner, %s mode, %d delay cells in %d chains, %d spare delay cells left out" \
  $corner $::env(MODE) $cells [llength $chains] $spare_cells]
dict for {kind count} $kinds {
  puts "delay_cells: $kind $count"
}
puts "delay_cells: $removable_total cells could go keeping $keep ns of hold slack at the $corner corner"
