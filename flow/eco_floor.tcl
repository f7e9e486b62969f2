# Energy floor in metal

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]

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

# Read a tab-separated table with a header, skipping comments
proc read_table { path } {
  set file [open $path]
  set header {}
  set rows {}
  foreach line [split [read $file] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line "\t"]
    if { $header eq {} } {
      set header $fields
      continue
    }
    if { [llength $fields] != [llength $header] } {
      error "eco_floor: $path: cannot read '$line'"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

# Find a cell or net by its written name
# The database escapes the brackets of bus bits, which the tables write plainly.
proc find_object { kind name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return NULL
}

# Move a pin to a net, creating the net if it is new
set touched [dict create]
set created 0
proc move_pin { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco_floor: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    incr ::created
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Free the rows and start incremental routing
# The detailed router reads plain filler cells as blockages on Metal1, which the routed
# wires cross, so the filler comes out for the route and goes back in the same sites.
# The global router follows the connections made from here on.
source $::env(ACQ_FLOW_DIR)/eco_fill.tcl
count_decap "eco_floor: before"
remove_plain_fill eco_floor
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Resolve pin references
# A connection written as @cell/pin takes the net on that pin before any change. The map
# names nets behind hold delay cells this way, since the hold repair names them anew in
# every build.
set map [read_table $::env(SPARE_MAP)]
set resolved {}
foreach row $map {
  set connections {}
  foreach connection [dict get $row connections] {
    lassign [split $connection =] pin net_name
    if { [string index $net_name 0] eq "@" } {
      set reference [string range $net_name 1 end]
      set slash [string last / $reference]
      set inst [find_object Inst [string range $reference 0 [expr { $slash - 1 }]]]
      if { $inst eq "NULL" } {
        error "eco_floor: no cell for $net_name"
      }
      set iterm [$inst findITerm [string range $reference [expr { $slash + 1 }] end]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "eco_floor: no net on $net_name"
      }
      set net_name [[$iterm getNet] getName]
      puts "eco_floor: [dict get $row function] $pin takes $net_name from $reference"
    }
    lappend connections $pin=$net_name
  }
  dict set row connections $connections
  lappend resolved $row
}
set map $resolved

# Connect the spares
set used {}
foreach row $map {
  set inst [find_object Inst [dict get $row instance]]
  if { $inst eq "NULL" || ![string match "spare_[dict get $row cluster]_*" [$inst getName]] } {
    error "eco_floor: [dict get $row instance] is not a spare of cluster [dict get $row cluster]"
  }
  if { [lsearch -exact $used $inst] >= 0 } {
    error "eco_floor: [$inst getName] is mapped twice"
  }
  lappend used $inst
  $inst setDoNotTouch 0
  foreach connection [dict get $row connections] {
    lassign [split $connection =] pin net_name
    move_pin $inst $pin $net_name
  }
}
puts "eco_floor: [llength $used] spares connected"

# Move the pins of existing cells
set rewires [read_table $::env(SPARE_REWIRES)]
set scan_links {}
foreach row $rewires {
  set inst [find_object Inst [dict get $row instance]]
  if { $inst eq "NULL" } {
    error "eco_floor: no cell [dict get $row instance]"
  }
  if { [dict get $row pin] eq "SCD" } {
    lappend scan_links [list [$inst getName] [[$inst findITerm SCD] getNet]]
  }
  move_pin $inst [dict get $row pin] [dict get $row net]
}

# Check that each new flop sits in a link of its chain
# The map names each link by the net that fed the moved scan input in the build that it
# was written for. In another build the chain order can differ, and the flop would then
# branch a chain rather than join it, so each old link net must keep one scan input.
foreach link $scan_links {
  lassign $link name net
  set scan_inputs 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      incr scan_inputs
    }
  }
  if { $scan_inputs != 1 } {
    error "eco_floor: the scan link into $name on [$net getName] has $scan_inputs scan inputs after the change"
  }
}
puts "eco_floor: [llength $rewires] pins of existing cells moved, $created nets created"

# Drop tie nets left without a load
# A tie cell whose every input has gone to the floor keeps no net, like the unused
# outputs of the spares.
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [string match spare_*_tie_* $name] } {
    dict unset touched $name
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco_floor: [dict size $touched] nets to route, $emptied empty tie nets removed"

# Keep the unused spares untouchable again
foreach name [dict keys $touched] {
  if { [string match spare_*_tie_* $name] } {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Check every connection against the map
# Each new net needs a driver and a load, and no net may have two drivers.
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 || $loads > 8 } {
    puts "eco_floor: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if { $faults > 0 } {
  error "eco_floor: $faults nets are badly connected"
}

# Route the touched nets again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_floor.rpt

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append route_args " -verbose 1"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_floor_route_drc.rpt] $route_args]
detailed_route {*}$route_args

# Repair antennas by the choice of layer
# The base layers are taped out, so no diode can be added. A long floor net breaks the
# rule where the router hops over a blocked Metal4 track through Metal5 near its driver,
# since the Metal4 run on to the far gates then lacks the driver's diffusion while
# Metal4 is made. Such a net is routed again on guides widened by one gcell, copied to
# Metal2 and Metal3 and kept out of Metal5, so that the router goes round the block
# below Metal5. Jumpers from repair_antennas act on the global route, which the detailed
# router no longer reads here, and did not clear these nets.
proc antenna_nets { report } {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend nets $name
    }
  }
  close $file
  return $nets
}

proc widen_guides { net margin } {
  set tech [ord::get_db_tech]
  set die [$::block getDieArea]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $net clearGuides
  foreach entry $boxes {
    lassign $entry layer x0 y0 x1 y1
    switch $layer {
      Metal5 { set layers {Metal3 Metal4} }
      Metal2 - Metal4 { set layers {Metal2 Metal3 Metal4} }
      default { set layers [list $layer] }
    }
    set box [odb::new_Rect [expr { max($x0 - $margin, [$die xMin]) }] [expr { max($y0 - $margin, [$die yMin]) }] \
      [expr { min($x1 + $margin, [$die xMax]) }] [expr { min($y1 + $margin, [$die yMax]) }]]
    foreach name $layers {
      set guide_layer [$tech findLayer $name]
      odb::dbGuide_create $net $guide_layer $guide_layer $box 0
    }
  }
}

set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set antenna_report $::env(REPORTS_DIR)/eco_floor_antennas.log
set antenna_rounds 2
if { [info exists ::env(ANTENNA_ROUNDS)] } {
  set antenna_rounds $::env(ANTENNA_ROUNDS)
}
set rounds 0
while { [check_antennas -report_file $antenna_report] && $rounds < $antenna_rounds } {
  incr rounds
  set nets [antenna_nets $antenna_report]
  puts "eco_floor: antenna violations on [join $nets {, }], routed again on guides widened by $rounds gcells"
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    widen_guides $net [expr { $rounds * $gcell }]
  }
  detailed_route {*}$route_args
}
if { [check_antennas -report_file $antenna_report] } {
  error "eco_floor: antenna violations remain after $rounds rounds on [join [antenna_nets $antenna_report] {, }]"
}
puts "eco_floor: no antenna violation after $rounds repair rounds"
if { ![design_is_routed] } {
  error "eco_floor: the design has unrouted nets"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
count_decap "eco_floor: after"
check_placement

# Check that no cell was added, removed, moved or resized
# The filler counts too, so it must come back with the same names in the same sites.
set changed 0
set end_states [cell_states]
foreach name [dict keys $start_states] {
  if { ![dict exists $end_states $name] || [dict get $end_states $name] ne [dict get $start_states $name] } {
    puts "eco_floor: cell $name changed"
    incr changed
  }
}
foreach name [dict keys $end_states] {
  if { ![dict exists $start_states $name] } {
    puts "eco_floor: cell $name added"
    incr changed
  }
}
if { $changed > 0 } {
  error "eco_floor: $changed cells added, removed, moved or resized"
}
puts "eco_floor: no cell added, removed, moved or resized"

# List the nets routed again
set report [open $::env(REPORTS_DIR)/eco_floor_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report

# Write the patched layout
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_floor: wrote $::env(RESULTS_DIR)/6_1_fill.odb in [expr { [clock seconds] - $started }] s"
