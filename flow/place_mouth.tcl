# Street mouth registers

# Move each street's energy register and its clock gate to the street's mouth in the
# west strip before the placement repair. The street region would leave them in the
# middle of the street, and the energy bus then ran to them straight over the banks.
# Legalization spreads them over the mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  if { ![regexp {g_street\\?\[(\d)\\?\].*g_bank\\?\[0\\?\]} [$inst getName] -> street] } {
    continue
  }
  set bank_box [$inst getBBox]
  set mouth_x($street) [expr { [$bank_box xMin] - 40 * $dbu }]
  set mouth_y($street) [expr { [$bank_box yMax] + 30 * $dbu }]
}
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^g_street\\?\[(\d)\\?\]\.u_street/(mouth_|u_mouth_gate)} [$inst getName] -> street] } {
    continue
  }
  $inst setLocation $mouth_x($street) $mouth_y($street)
  incr moved
}
puts "place_mouth: moved $moved cells to the street mouths"

# Field geometry
# Band k spans street k's height over the whole core width, so that its mouth and the
# west strip beside it belong to it. The south band lies below the field.
source [file join [file dirname [info script]] field.tcl]

proc pin_place { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    lassign [sta::pin_location $pin] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr { int($x * $dbu) }]
    set y [expr { int($y * $dbu) }]
  } else {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }

  # Count the bank pins, which lie on the banks' edges, to their street.
  set edge [expr { 5 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach street [array names ::street_bottom] {
    if { $y >= $::street_bottom($street) - $edge && $y <= $::street_top($street) + $edge } {
      return [list band $street [expr { $x >= $::field_west }]]
    }
  }
  if { $y < $::field_bottom } {
    return [list south "" [expr { $x >= $::field_west }]]
  }
  return [list west "" 0]
}

proc split_loads { net loads name location } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -buffer_name $name -net_name ${name}_net \
    -location [lmap value $location { expr { double($value) / $dbu } }]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1 } {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

# Street mouth buffers
# Route every net that enters or leaves a street through a buffer at the street's
# mouth. The placement repair buffers a net along its Steiner tree, which ignores the
# banks, so nets between a street and the rest of the core ran straight across them,
# where Metal1 to Metal4 are blocked. This covers the core reset, the scan enable and
# the sequencer's controls, which reach all four streets.
set mouths 0
foreach net [signal_nets] {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      set driver [pin_place $pin]
    } else {
      lappend loads [list $pin {*}[pin_place $pin]]
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign $driver driver_zone driver_street driver_in_field

  # Buffer each street's loads where the driver lies outside that street
  foreach street [array names ::street_bottom] {
    set street_loads {}
    set in_field 0
    foreach load $loads {
      lassign $load pin zone load_street load_in_field
      if { $zone eq "band" && $load_street == $street } {
        lappend street_loads $pin
        set in_field [expr { $in_field || $load_in_field }]
      }
    }
    if { !$in_field || ($driver_zone eq "band" && $driver_street == $street) } {
      continue
    }
    split_loads $net $street_loads mouth_in_${mouths}_$street [list $mouth_x($street) $mouth_y($street)]
    incr mouths
  }

  # Buffer the loads outside the street of a driver in the street
  if { $driver_zone eq "band" && $driver_in_field } {
    set outside {}
    foreach pin [get_pins -of_objects $net] {
      lassign [pin_place $pin] zone load_street
      if { [get_property $pin direction] ne "output" &&
           ($zone ne "band" || $load_street != $driver_street) } {
        lappend outside $pin
      }
    }
    if { [llength $outside] > 0 } {
      split_loads $net $outside mouth_out_${mouths}_$driver_street \
        [list $mouth_x($driver_street) $mouth_y($driver_street)]
      incr mouths
    }
  }
}
puts "place_mouth: inserted $mouths street mouth buffers"

# West strip foot buffers
# Take every net between the south band east of the west strip and the core above the
# field bottom through a buffer at the foot of the west strip, so that its wires climb
# the strip rather than the field.
set foot [list $mouth_x(0) [expr { $::field_bottom - 20 * $dbu }]]
set feet 0
foreach net [signal_nets] {
  set driver ""
  set south {}
  set north {}
  set south_in_field 0
  foreach pin [get_pins -of_objects $net] {
    lassign [pin_place $pin] zone street in_field
    if { [get_property $pin direction] eq "output" } {
      set driver [list $zone $in_field]
    } elseif { $zone eq "south" } {
      lappend south $pin
      set south_in_field [expr { $south_in_field || $in_field }]
    } else {
      lappend north $pin
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign $driver driver_zone driver_in_field
  if { $driver_zone eq "south" && $driver_in_field && [llength $north] > 0 } {
    split_loads $net $north foot_up_$feet $foot
    incr feet
  } elseif { $driver_zone ne "south" && $south_in_field } {
    split_loads $net $south foot_down_$feet $foot
    incr feet
  }
}
puts "place_mouth: inserted $feet west strip foot buffers"
