# Hold and pin ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set corners $::env(CORNERS)

# Read the shift constraints
# Shift mode times the scan inputs against the clock pin with no delay outside, and
# the chain heads miss hold there, while func mode meets it.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_BUDGET)

# Free the rows and start incremental routing
source $::env(ACQ_FLOW_DIR)/eco_fill.tcl
count_decap "eco: before"
remove_plain_fill eco
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Worst slack of the paths that the arguments select at one corner
proc worst_slack { side corner args } {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc worst_hold { args } {
  set worst ""
  foreach corner $::corners {
    set slack [worst_slack min $corner {*}$args]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  set micron [$::block getDbUnitsPerMicron]
  return [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
}

# Insert one cell ahead of the given load pins
# The resizer may prefix a module path and append a number to the name, so the new
# instance is kept by its database id.
set added {}
proc insert_ahead { cell net pins location name } {
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
  set db_inst [sta::sta_to_db_inst $inst]
  dict set ::added [$db_inst getId] $db_inst
  return [get_full_name $inst]
}

proc delay_pin { cell pin name } {
  insert_ahead $cell [get_nets -of_objects $pin] $pin [pin_location $pin] $name
}

# Remove the surplus hold delay cells
# scripts/delay_cells.tcl counted on these parasitics, chain by chain at each corner and
# mode, how many cells each chain could lose and keep DELAY_KEEP ns of hold slack. The
# least count of every session stands, and a chain that no session timed keeps its
# cells. The cells go from the end of the chain, next to its loads, and only from a
# chain that runs straight, since a branch point would leave a load untimed here.
# Chains into the banks keep their cells, since the bank data inputs read up to
# 0.07 ns less hold slack at sign-off than on estimated wires.
# Two chains can lie in series on one path, each counted against the same slack, so
# the loads are timed again after each removal and the last cell goes back if they
# fall below the kept slack.
set surplus [dict create]
foreach table $::env(DELAY_TABLES) {
  set stream [open $table]
  while { [gets $stream line] >= 0 } {
    lassign [split $line \t] name count removable
    if { ![dict exists $surplus $name] || $removable < [dict get $surplus $name] } {
      dict set surplus $name $removable
    }
  }
  close $stream
}

proc is_delay_cell { inst } {
  return [expr { [string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] }]
}

set keep $::env(DELAY_KEEP)
set rewired {}
set removed_cells 0
set restored 0
set branched 0
dict for {name removable} $surplus {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco: delay chain $name is not in the database"
  }
  set members [list $inst]
  set straight 1
  while { 1 } {
    set output [[[lindex $members end] findITerm X] getNet]
    if { $output == "NULL" } {
      set straight 0
      break
    }
    set loads [lmap it [$output getITerms] { expr { [$it isOutputSignal] ? [continue] : $it } }]
    set delay_loads [lmap it $loads { expr { [is_delay_cell [$it getInst]] ? $it : [continue] } }]
    if { [llength $delay_loads] == 0 } {
      foreach it $loads {
        if { [[[$it getInst] getMaster] isBlock] } {
          set straight 0
        }
      }
      break
    }
    if { [llength $loads] != 1 } {
      set straight 0
      break
    }
    lappend members [[lindex $delay_loads 0] getInst]
  }
  if { !$straight } {
    incr branched
    continue
  }
  for { set index 0 } { $index < $removable } { incr index } {
    set cell [lindex $members end]
    set members [lrange $members 0 end-1]
    set master [[$cell getMaster] getName]
    set location [pin_location [sta::find_pin [$cell getName]/X]]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    set loads {}
    foreach it [$output_net getITerms] {
      if { ![$it isOutputSignal] } {
        $it disconnect
        $it connect $input_net
        lappend loads [sta::find_pin [$it getName /]]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    lappend rewired [$input_net getName]
    incr removed_cells

    # Put the cell back if the loads now miss the kept slack
    set slack [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin slack_min }]]
    if { $slack < $keep } {
      insert_ahead $master [get_nets -of_objects [lindex $loads 0]] $loads $location eco_hold_restore_[incr restored]
      incr removed_cells -1
      break
    }
  }
}
puts "eco: removed $removed_cells surplus delay cells from [dict size $surplus] chains, $restored put back,\
  $branched branched or bank chains kept"

# Report the output hold
# The functional outputs are timed at the clock pin in shift mode as in func mode, so
# they need no delay cells here.
foreach corner $corners {
  set slack [worst_slack min $corner -to [get_ports -filter "direction == output"]]
  puts "eco: shift output hold at the $corner corner [format %.3f $slack] ns"
}

# Delay the scan inputs
# Each chain head is clocked about 2.3 ns after the clock pin at the slow corner, and
# shift mode gives the scan input no delay at the pin. Delay cells in front of the
# head close the gap, large ones first and small ones for the last 0.3 ns. The target
# leaves 0.15 ns, because the slow corner's sign-off extraction reads about 11% more
# wire than this one. The func setup slack from the scan input must keep 0.3 ns,
# because the 120 MHz revision takes 0.21 ns of it, since the scan inputs keep 40% of
# the shorter period.
set hold_target 0.15
set setup_keep 0.3
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set setup_start {}
  foreach corner $corners {
    dict set setup_start $corner [worst_slack max $corner -from $port]
  }
  set slack [worst_hold -from $port]
  set count 0
  while { $slack ne "" && $slack < $hold_target } {
    if { $count == 16 } {
      error "eco: $name still misses hold by $slack ns after $count delay cells"
    }
    set cell [expr { $slack < $hold_target - 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1" }]
    set end [lindex [find_timing_paths -from $port -path_delay min -scenes [lindex $corners 0]] 0]
    incr count
    delay_pin $cell [get_property $end endpoint] eco_hold_[regsub -all {\W} $name _]_$count
    set slack [worst_hold -from $port]
  }

  # Check the func setup slack that is left
  foreach corner $corners {
    set used [expr { [dict get $setup_start $corner] - [worst_slack max $corner -from $port] }]
    set left [expr { [dict get $::func_setup_slack $name $corner] - $used }]
    if { $left < $setup_keep } {
      error "eco: $name keeps [format %.3f $left] ns of func setup slack at the $corner corner"
    }
  }
  puts "eco: $name hold slack [format %.3f $slack] ns after $count delay cells"
}

# Repair the hold that is still short
# The flow repaired hold on estimated wires with a small margin. Repair what the
# extracted wires leave below the kept slack, and legalize the new cells with the rest.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] 1
}
repair_timing -hold -hold_margin $keep -verbose
set repaired 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getId]] && ![dict exists $added [$inst getId]] } {
    dict set added [$inst getId] $inst
    incr repaired
  }
}
puts "eco: hold repair added $repaired cells"

# Buffer the bank pins
# The bank outputs may carry 64 fF and the inputs a slew of 0.595 ns at the slow
# corner. Buffer every output net over 48 fF beside its pin, and drive every input
# with a slew over 0.45 ns from a buffer beside its driver, both three quarters of the
# limit since the sign-off extraction reads more wire than this one.
set output_limit 48e-15
set slew_limit 0.45
set banks [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set buffered 0
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    set load 0
    foreach corner $corners {
      set load [expr { max($load, [$net capacitance $corner max]) }]
    }
    if { $load <= $output_limit } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name [insert_ahead sg13g2_buf_4 $net $loads [pin_location $pin] eco_bank_out_[incr buffered]]
    puts "eco: [get_full_name $pin] loaded with [format %.1f [expr { $load * 1e15 }]] fF, buffered by $name"
  }
}
set driven {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if { [string match *_CLK [get_full_name $pin]] || [get_property $pin slew_max] <= $slew_limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [lsearch -exact $driven [get_full_name $net]] >= 0 } {
      continue
    }
    lappend driven [get_full_name $net]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property [get_cells -of_objects $load] ref_name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
        lappend loads $load
      }
    }
    set slew [get_property $pin slew_max]
    set name [insert_ahead sg13g2_buf_4 $net $loads [pin_location $driver] eco_bank_in_[incr buffered]]
    puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns, driven by $name"
  }
}

# Delay the early chain ends
# A register on a scan port must be clocked within 0.5 ns of the mean at the slow
# corner. Chains 0 to 6 run on clk, and a chain that starts or ends on a register of
# an early branch misses that by a little, so one clock buffer goes ahead of it. The
# port registers on their own tree are left alone, since they run early on purpose.
proc latest_arrival { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set time [[$paths next] arrival]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return [expr { $latest * 1e9 }]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  set sum [expr { $sum + [latest_arrival $pin] }]
  incr count
}
set mean [expr { $sum / $count }]
puts "eco: mean clk arrival [format %.3f $mean] ns over $count registers"

set skew_target 0.4
set port_tree {u_input/* u_report/*}
set chain_registers {}
foreach index {0 1 2 3 4 5 6} {
  foreach end [find_timing_paths -to [get_ports scan_out\[$index\]] -path_delay max] {
    lappend chain_registers [get_cells -of_objects [get_property $end startpoint]]
  }
  foreach end [find_timing_paths -from [get_ports scan_in\[$index\]] -path_delay max] {
    lappend chain_registers [get_cells -of_objects [get_property $end endpoint]]
  }
}
foreach register $chain_registers {
  set name [get_full_name $register]
  set on_port_tree 0
  foreach pattern $port_tree {
    if { [string match $pattern $name] } {
      set on_port_tree 1
    }
  }
  if { $on_port_tree } {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set count 0
  while { $mean - [latest_arrival $clock_pin] > $skew_target } {
    if { $count == 3 } {
      error "eco: $name still clocked early after $count buffers"
    }
    incr count
    delay_pin sg13g2_buf_2 $clock_pin eco_skew_[regsub -all {\W} $name _]_$count
  }
  if { $count } {
    puts "eco: $name clocked at [format %.3f [latest_arrival $clock_pin]] ns after $count clock buffers"
  }
}

# Buffer the heaviest flop and gate outputs
# A spare cell's open output has no net, which the query gives as NULL.
# The flow repaired capacitance on estimated wires, and a few outputs came out just
# over their limit once extracted. Buffer every one over 85% of its limit beside its
# driver. The limits come from the slow Liberty, since the tools give no command that
# reads them.
proc read_capacitance_limits { files } {
  set limits {}
  foreach file $files {
    set stream [open $file]
    set default 0.0
    set cell ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
        set default $value
      } elseif { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
        set pin ""
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
        dict set limits $cell/$pin $default
      } elseif { $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
        dict set limits $cell/$pin $value
      }
    }
    close $stream
  }
  return $limits
}

set capacitance_limits [read_capacitance_limits $::env(SLOW_LIB_FILES)]
set heavy 0
proc buffer_heavy_outputs { } {
  set buffered 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" || [sta::is_clock $pin] } {
      continue
    }
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if { ![dict exists $::capacitance_limits $key] } {
      continue
    }
    set limit [expr { [dict get $::capacitance_limits $key] * 1e-12 }]
    set load [$net capacitance slow max]
    if { $load <= 0.85 * $limit } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set before [worst_slack max [lindex $::corners 0] -through $pin]
    set name [insert_ahead sg13g2_buf_4 $net $loads [pin_location $pin] eco_load_[incr ::heavy]]
    set after [worst_slack max [lindex $::corners 0] -through [get_pins $name/X]]
    puts "eco: [get_full_name $pin] loaded with [format %.1f [expr { $load * 1e15 }]] fF of [format %.0f [expr { $limit * 1e15 }]], buffered by $name, shift setup slack [format %.3f $before] to [format %.3f $after] ns"
    incr buffered
  }
  return $buffered
}
buffer_heavy_outputs

# Legalize the new cells alone
puts "eco: [dict size $added] cells added"
set placement_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $placement_padding -right $placement_padding
proc legalize_added { } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added [$inst getId]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_added

# Drop the wires of every net that the new cells touch
proc drop_touched_wires { rewired } {
  set touched {}
  foreach name [lsort -unique $rewired] {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    lappend touched $name
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  dict for {id inst} $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0 } {
        continue
      }
      lappend touched [$net getName]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: [llength $touched] nets to route again"
}
drop_touched_wires $rewired

# Route the touched nets
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append route_args " -verbose 1"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $route_args]
proc route_touched { round } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  detailed_route {*}$::route_args

  # Repair antennas
  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$::route_args
    incr rounds
  }
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log] } {
    puts "eco: antenna violations remain after $rounds rounds"
  }
  if { ![design_is_routed] } {
    error "eco: the design has unrouted nets"
  }
}
route_touched 1

# Extract in a session of its own
# extract_parasitics reorders every net's wires in place, and the detailed router then
# stops on the result (DRT-1010, a corner with an end extension read as a non-orthogonal
# wire). So this session writes the routed database to a file, a second openroad
# extracts that, and this session reads only the parasitics.
proc extract_apart { round } {
  set db $::env(OBJECTS_DIR)/eco_round_$round.odb
  set spef $::env(OBJECTS_DIR)/eco_round_$round.spef
  write_db $db
  exec env ECO_EXTRACT_DB=$db ECO_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    $::env(ACQ_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $db
  return $spef
}

# Check the loads again on the routed wires
# A net that lost its delay cells takes on their loads' wires, which the parasitics
# read at the start do not hold, and the router may lengthen any net that it routes
# again. One flop output read 318.6 fF of 300 fF at sign-off after an ECO that had
# passed it. Extract the routed layout, and buffer and route again every output still
# over 85% of its limit.
for { set round 2 } { 1 } { incr round } {
  puts "eco: extracting the routed layout, round $round"
  set spef [extract_apart $round]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  global_route -start_incremental
  set added [dict create]
  set buffered [buffer_heavy_outputs]
  if { $buffered == 0 } {
    puts "eco: no output over 85% of its capacitance limit on the routed wires"
    global_route -end_incremental
    break
  }
  if { $round == 3 } {
    error "eco: $buffered outputs still over 85% of their capacitance limit after round [expr { $round - 1 }]"
  }
  legalize_added
  drop_touched_wires {}
  route_touched $round
}

# Fill and write
filler_placement $::env(FILL_CELLS)
count_decap "eco: after"
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
