# Output budgets for the hold ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
# The hold ECO reads the same parasitics, so they are written once here.
puts "eco: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the func constraints
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Write the setup slack of each port at each corner
puts "eco: writing func port setup slack to $::env(ECO_BUDGET)"
set budget [open $::env(ECO_BUDGET) w]
puts $budget "# Func setup slack of each port in ns, written by flow/eco_budget.tcl"
set count 0
foreach port [get_ports -filter "direction == input || direction == output"] {
  set name [get_full_name $port]
  set side [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths $side $port -path_delay max -scenes $corner]
    if { [llength $ends] == 0 } {
      continue
    }
    puts $budget [list dict set ::func_setup_slack $name $corner [get_property [lindex $ends 0] slack]]
    incr count
  }
}
close $budget
puts "eco: $count port slacks written"
