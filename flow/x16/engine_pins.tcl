set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# LANE OF EACH SAMPLE BYTE
# The vertical engine takes each lane's four bytes side by side (byte
# 4 * lane + column), the horizontal engine one byte of each lane per row
# (byte 16 * row + lane).
proc byte_lane { design byte } {
  if { $design eq "dbf_vedge" } {
    return [expr { $byte / 4 }]
  }
  return [expr { $byte % 16 }]
}

set lanes 16
set groups [expr { $lanes / 4 }]
foreach class {edge_q edge_p result_p result_q} {
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set pins($class,$lane) {}
  }
  for { set byte 0 } { $byte < 4 * $lanes } { incr byte } {
    set lane [byte_lane $design $byte]
    for { set bit 0 } { $bit < 8 } { incr bit } {
      lappend pins($class,$lane) "${class}\[[expr { 8 * $byte + $bit }]\]"
    }
  }
}

# Each group of four lanes has its own copy of the edge record.
proc field_bits { name width group } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "${name}\[[expr { $width * $group + $bit }]\]"
  }
  return $bits
}
for { set group 0 } { $group < $groups } { incr group } {
  set record($group) [concat [field_bits edge_chroma 1 $group] [field_bits edge_pass 2 $group] \
    [field_bits edge_alpha 8 $group] [field_bits edge_beta 5 $group] [field_bits edge_bs 12 $group] \
    [field_bits edge_tc0 20 $group]]
}
set control {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode rst edge_valid clk
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# PINS BY EDGE
# Both engines take their Q samples and records from the west, where the
# slots and the read select stand, and give their results p to the east.
# The loop pins (samples p and results q, through the P strips of the
# top) sit on the north edge for lanes 0 to 7 and on the south edge for
# lanes 8 to 15, each lane's pins together, so that the P strip of a lane
# can stand in the channel beside them. Lists run in the order of the slots
# on their edge: west and east from south to north, north and south from
# west to east.
set edges [dict create]
set west {}
for { set lane [expr { $lanes - 1 }] } { $lane >= 0 } { incr lane -1 } {
  set west [concat $west $pins(edge_q,$lane)]
  if { $lane % 4 == 0 } {
    set west [concat $west $record([expr { $lane / 4 }])]
  }
  if { $lane == $lanes / 2 } {
    set west [concat $west $control]
  }
}
dict set edges left $west
set east {}
for { set lane [expr { $lanes - 1 }] } { $lane >= 0 } { incr lane -1 } {
  set east [concat $east $pins(result_p,$lane)]
}
dict set edges right $east
set north {}
set south {}
for { set lane 0 } { $lane < $lanes / 2 } { incr lane } {
  set north [concat $north $pins(edge_p,$lane) $pins(result_q,$lane)]
  set south [concat $south $pins(edge_p,[expr { $lane + $lanes / 2 }]) $pins(result_q,[expr { $lane + $lanes / 2 }])]
}
dict set edges top $north
dict set edges bottom $south

set placed 0
dict for {edge names} $edges {
  incr placed [llength $names]
}
set ports 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    incr ports
    set known([$bterm getName]) 1
  }
}
dict for {edge names} $edges {
  foreach name $names {
    if { ![info exists known($name)] } {
      error "engine_pins: $design has no port $name"
    }
  }
}
if { $placed != $ports } {
  error "engine_pins: $placed pins planned for $ports signal ports"
}

# SLOTS
# West and east pins are on M4, north and south pins on M5, 1.5 um clear of
# the corners. The west edge takes a pin on every track it needs, the other
# edges on every ENGINE_PIN_TRACKS-th track. North and south pins keep
# 0.1 um clear of the M5 straps, whose offset is to the centre of the first
# strap.
set pin_tracks $::env(ENGINE_PIN_TRACKS)
set corner_clear 1.5
set strap_clear 0.1
set pin_depth 0.5
lassign $::env(ENGINE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]

proc layer_tracks { block layer } {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $layer eq "M4" } {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc under_strap { x } {
  upvar core_lx core_lx strap_width width strap_spacing spacing strap_pitch pitch \
    strap_offset offset strap_clear clear pin_width pin_width
  set pair [expr { 2 * $width + $spacing }]
  set start [expr { $core_lx + $offset - $width / 2.0 }]
  set phase [expr { fmod($x - $start, $pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $pitch }]
  }
  set reach [expr { $clear + $pin_width / 2.0 }]
  expr { $phase > $pitch - $reach || $phase < $pair + $reach }
}

dict for {edge names} $edges {
  if { $edge in {left right} } {
    set layer M4
    set length $die_height
  } else {
    set layer M5
    set length $die_width
  }
  set step_tracks [expr { $edge eq "left" ? 1 : $pin_tracks }]
  set pin_width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]
  set slots {}
  set step 0
  foreach track [layer_tracks $block $layer] {
    set position [expr { $track / double($dbu) }]
    if { $position < $corner_clear || $position > $length - $corner_clear } {
      continue
    }
    if { $step % $step_tracks == 0 && ($layer eq "M4" || ![under_strap $position]) } {
      lappend slots $position
    }
    incr step
  }
  set count [llength $names]
  if { $count > [llength $slots] } {
    error "engine_pins: $count pins on the $edge edge, only [llength $slots] slots"
  }

  # Pins spread evenly over the slots
  set index 0
  set previous {}
  set narrowest {}
  foreach name $names {
    set slot [lindex $slots [expr { $count == 1 ? 0 : round($index * ([llength $slots] - 1) / double($count - 1)) }]]
    switch $edge {
      left   { set location [list [expr { $pin_depth / 2 }] $slot]; set size [list $pin_depth $pin_width] }
      right  { set location [list [expr { $die_width - $pin_depth / 2 }] $slot]; set size [list $pin_depth $pin_width] }
      top    { set location [list $slot [expr { $die_height - $pin_depth / 2 }]]; set size [list $pin_width $pin_depth] }
      bottom { set location [list $slot [expr { $pin_depth / 2 }]]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    if { $previous ne {} } {
      set gap [expr { $slot - $previous }]
      if { $narrowest eq {} || $gap < $narrowest } {
        set narrowest $gap
      }
    }
    set previous $slot
    incr index
  }
  puts [format "engine_pins: %d pins on the %s edge on %s, %d slots, pitch %.3f um at least, %.3f um on average" \
    $count $edge $layer [llength $slots] $narrowest [expr { ([lindex $slots end] - [lindex $slots 0]) / ($count - 1) }]]
}
