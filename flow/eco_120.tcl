# Timing ECO at 120 MHz

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set corners $::env(CORNERS)

# Read the extracted wires
# scripts/extract.tcl wrote them in a session of its own, since the detailed router
# cannot read the wires back after an extraction in the same session.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

# Read the func constraints at 8.3333 ns
# Sign-off holds the test controls off in func mode, and so does this ECO.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the slack by corner
proc worst_slack { side corner } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc report_slack { label } {
  foreach corner $::corners {
    puts [format "eco_120: %s, %s corner, setup %.3f ns, hold %.3f ns, clk period %.4f ns" $label $corner \
      [worst_slack max $corner] [worst_slack min $corner] [get_property [get_clocks clk] period]]
  }
}
report_slack "before"

# Keep each cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}
set start_states [cell_states]

# Free the rows and start incremental routing
source $::env(ACQ_FLOW_DIR)/eco_fill.tcl
count_decap "eco_120: before"
remove_plain_fill eco_120
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Size the cells on the failing paths
# Sizing keeps every net and pin, so the extracted wires stay valid while the repair
# judges its moves. The margin covers the difference between this extraction and
# sign-off's.
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -verbose
report_slack "after sizing"

# Buffer what sizing left
# Pin swaps and cloned gates would move loads between nets that keep their wires, so
# the repair may only add buffers here.
if { [worst_slack max [lindex $corners 0]] < 0.05 } {
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  report_slack "after buffering"
}

# List the cells that the repair changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_states $name] } {
    lappend changed $inst
    continue
  }
  if { [lindex [dict get $start_states $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "eco_120: [llength $changed] cells added or resized"

# Legalize the changed cells alone
set placement_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $placement_padding -right $placement_padding
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net on a changed cell
set touched {}
foreach inst $changed {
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
puts "eco_120: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_120.rpt
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append route_args " -verbose 1"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_120_route_drc.rpt] $route_args]
detailed_route {*}$route_args

# Repair antennas
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_120_antennas.log] } {
  puts "eco_120: antenna violations remain after $rounds rounds"
}
if { ![design_is_routed] } {
  error "eco_120: the design has unrouted nets"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
count_decap "eco_120: after"
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_120: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
