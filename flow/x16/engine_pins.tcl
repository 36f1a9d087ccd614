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
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set lane_pins($lane) {}
}
foreach side {p q} {
  for { set byte 0 } { $byte < 4 * $lanes } { incr byte } {
    set lane [byte_lane $design $byte]
    for { set bit 0 } { $bit < 8 } { incr bit } {
      set index [expr { 8 * $byte + $bit }]
      lappend lane_pins($lane) "edge_${side}\[$index\]" "result_${side}\[$index\]"
    }
  }
}

# Clock, reset, test and the edge record share every lane, so they sit in
# the middle of the north edge with the clock at their centre.
set control {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode rst
  edge_valid edge_chroma edge_pass[0] edge_pass[1]}
for { set bit 0 } { $bit < 8 } { incr bit } { lappend control "edge_alpha\[$bit\]" }
for { set bit 0 } { $bit < 5 } { incr bit } { lappend control "edge_beta\[$bit\]" }
lappend control clk
for { set bit 0 } { $bit < 12 } { incr bit } { lappend control "edge_bs\[$bit\]" }
for { set bit 0 } { $bit < 20 } { incr bit } { lappend control "edge_tc0\[$bit\]" }
lappend control {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}

# PINS BY EDGE
# Lanes run round the die clockwise from the south-west corner, five on the
# west and east edges and three on the north and south edges, each edge's
# pins in the order that its lanes meet them. On the 99.36 x 64.8 um outline
# the west and east edges take 640 pins each on 644 slots (every second M4
# track, 0.096 um), the north edge 445 and the south edge 384 on 792 slots
# (0.217 and 0.251 um apart on average).
set half [expr { [llength $lane_pins(6)] / 2 }]
set edges [dict create]
dict set edges left [concat $lane_pins(0) $lane_pins(1) $lane_pins(2) $lane_pins(3) $lane_pins(4)]
dict set edges top [concat $lane_pins(5) [lrange $lane_pins(6) 0 [expr { $half - 1 }]] $control \
  [lrange $lane_pins(6) $half end] $lane_pins(7)]
dict set edges right [lreverse [concat $lane_pins(8) $lane_pins(9) $lane_pins(10) $lane_pins(11) $lane_pins(12)]]
dict set edges bottom [lreverse [concat $lane_pins(13) $lane_pins(14) $lane_pins(15)]]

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
# West and east pins are on M4, north and south pins on M5, on every
# ENGINE_PIN_TRACKS-th track, 1.5 um clear of the corners. North and south
# pins keep 0.1 um clear of the M5 straps, whose offset is to the centre
# of the first strap.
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

set pitch_report {}
dict for {edge names} $edges {
  if { $edge in {left right} } {
    set layer M4
    set length $die_height
  } else {
    set layer M5
    set length $die_width
  }
  set pin_width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]
  set slots {}
  set step 0
  foreach track [layer_tracks $block $layer] {
    set position [expr { $track / double($dbu) }]
    if { $position < $corner_clear || $position > $length - $corner_clear } {
      continue
    }
    if { $step % $pin_tracks == 0 && ($layer eq "M4" || ![under_strap $position]) } {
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
