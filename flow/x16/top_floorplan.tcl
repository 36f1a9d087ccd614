# SRAMS, RESET FENCES
# The 36 SRAMs are placed exactly as in the 24-channel part, whose script
# sizes its bands from the core, and the reset synchronizers keep their
# fences. Its variables (core, bands, halos) are used below.
source [file join [file dirname [file dirname [info script]]] floorplan.tcl]

# ENGINE GEOMETRY
# The engines stand in the middle band between the luma row of the south
# band and the north band. Their signal pins face the window buffer on all
# four edges, west and east on M4, north and south on M5, so the origin
# stays on the M4 and M5 track grids of the top.
set engine_names {u_vedge u_hedge}
set band_ly [expr { $luma_y + $macro_height }]
set band_uy $north_y
set band_lx [expr { $core_lx + $edge_margin }]
set band_ux [expr { $core_ux - $edge_margin }]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_pitch [expr { ([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu) }]
set track_step [expr { $m4_pitch / double($dbu) }]

proc engine_snap { value step } {
  expr { round($value / $step) * $step }
}

set engine_width 0.0
foreach name $engine_names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "top_floorplan: no engine $name"
  }
  set master [$inst getMaster]
  set width($name) [expr { [$master getWidth] / double($dbu) }]
  set height($name) [expr { [$master getHeight] / double($dbu) }]
  set engine_width [expr { $engine_width + $width($name) }]
  if { $height($name) > $band_uy - $band_ly } {
    error [format "top_floorplan: %s is %.2f um tall, the middle band %.2f um" $name $height($name) [expr { $band_uy - $band_ly }]]
  }
}

# ENGINE PLACEMENT
# West to east the band holds the strength unit and the west half of the
# vertical windows, the vertical engine, the east half of the vertical
# windows and the west half of the horizontal windows with the transposer
# between them, the horizontal engine, and the east half of the horizontal
# windows. The input and output skids keep the band's margins at the pins.
# The strength unit shares the first gap, so it is the widest. The three
# shares of the free width can be given in X16_WINDOW_SHARE for a trial
# ("0.0 1.0 0.0" puts the engines at the band's ends).
set window_share {0.37 0.33 0.30}
if { [info exists ::env(X16_WINDOW_SHARE)] } {
  set window_share $::env(X16_WINDOW_SHARE)
}
set free [expr { $band_ux - $band_lx - $engine_width }]
set vedge_x [expr { $band_lx + [lindex $window_share 0] * $free }]
set hedge_x [expr { $band_ux - [lindex $window_share 2] * $free - $width(u_hedge) }]

foreach name $engine_names x [list $vedge_x $hedge_x] {
  set x [engine_snap $x [expr { $m5_pitch * 9 }]]
  set y [engine_snap [expr { ($band_ly + $band_uy - $height($name)) / 2 }] $track_step]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set engine_box($name) [list $x $y [expr { $x + $width($name) }] [expr { $y + $height($name) }]]
  puts [format "top_floorplan: %s at (%.3f, %.3f), %.2f x %.2f um, %.2f um below and %.2f um above it" \
    $name $x $y $width($name) $height($name) [expr { $y - $band_ly }] [expr { $band_uy - $y - $height($name) }]]
}

# ENGINE KEEP-OUTS
# The flow's macro halo (MACRO_PLACE_HALO, 4 um) cuts the rows round each
# engine, which leaves a channel free of cells along every edge for the
# window buffer's wires to the 2,100 pins, about one pin every 0.14 um of
# edge. A hard blockage of one micron more stands in for it where a row
# still reaches the engine. A ring of lower density beyond the halo would
# hold the rows' end caps and taps, which the legalizer refuses.
set engine_halo 1.0
foreach name $engine_names {
  lassign $engine_box($name) lx ly ux uy
  odb::dbBlockage_create $block \
    [expr { round(($lx - $engine_halo) * $dbu) }] [expr { round(max($core_ly, $ly - $engine_halo) * $dbu) }] \
    [expr { round(($ux + $engine_halo) * $dbu) }] [expr { round(min($core_uy, $uy + $engine_halo) * $dbu) }]
}

# UTILIZATION WITH ENGINES
set engine_area 0.0
foreach name $engine_names {
  set engine_area [expr { $engine_area + $width($name) * $height($name) }]
}
set sram_area [expr { $macro_area - $engine_area }]
puts [format "top_floorplan: cells %.0f um2, SRAMs %.0f um2, engines %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $sram_area $engine_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
