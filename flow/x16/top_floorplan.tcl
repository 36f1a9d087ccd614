# SRAMS, RESET FENCES
# The 36 SRAMs are placed exactly as in the 24-channel part, whose script
# sizes its bands from the core, and the reset synchronizers keep their
# fences. Its variables (core, bands, halos) are used below.
source [file join [file dirname [file dirname [info script]]] floorplan.tcl]

# ABOVE-ROW SRAM PAIRS
# Result bytes 8k to 8k+7 of the horizontal engine are written to the base
# and enhancement luma SRAMs k, and for k of 4 to 7 also to a chroma pair.
# The 24-channel part's floorplan pairs SRAMs of one layer and puts the two
# layers at opposite ends of the band, so each result bit ran to two
# channels about 150 um apart. Here the south band's slots are kept, and
# each pair holds one index of both layers, with the chroma pair that shares
# its bytes below it. The slots keep their orientation, so the keep-outs
# above still fit.
proc above_sram { kind index } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^u_above\\.g_${kind}\\\\?\\\[${index}\\\\?\\\]\\.u_sram\\.u_macro\$" [$inst getName]] } {
      return [$inst getName]
    }
  }
  error "top_floorplan: no SRAM $kind $index"
}

set south_slots {}
foreach name [concat $south_north_row $south_south_row] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] slot_x slot_y
  if { [$inst getOrient] eq "MY" } {
    lappend south_slots [list $slot_y $slot_x]
  }
}
set upper_y [tcl::mathfunc::max {*}[lmap slot $south_slots { lindex $slot 0 }]]
set upper_slots {}
set lower_slots {}
foreach slot $south_slots {
  if { [lindex $slot 0] == $upper_y } {
    lappend upper_slots $slot
  } else {
    lappend lower_slots $slot
  }
}
set upper_slots [lsort -real -index 1 $upper_slots]
set lower_slots [lsort -real -index 1 $lower_slots]
if { [llength $upper_slots] != 6 || [llength $lower_slots] != 6 } {
  error "top_floorplan: [llength $upper_slots] and [llength $lower_slots] SRAM pair slots in the south band, not 6 and 6"
}
foreach name [concat $south_north_row $south_south_row] {
  [$block findInst $name] setPlacementStatus UNPLACED
}
set upper_pairs {{luma 0} {luma 1} {luma 4} {luma 5} {luma 6} {luma 7}}
set lower_pairs {{luma 2} {luma 3} {chroma 0} {chroma 2} {chroma 1} {chroma 3}}
foreach slots [list $upper_slots $lower_slots] pairs [list $upper_pairs $lower_pairs] {
  foreach slot $slots pair $pairs {
    lassign $slot slot_y slot_x
    lassign $pair kind index
    set left [above_sram ${kind}_base $index]
    set right [above_sram ${kind}_enh $index]
    set x [expr { $slot_x / double($dbu) }]
    set y [expr { $slot_y / double($dbu) }]
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $right -location [list [snap_x [expr { $x + $macro_width + $pin_channel }]] $y] -orientation R0 -exact
    foreach name [list $left $right] {
      [$block findInst $name] setPlacementStatus FIRM
    }
    puts [format "top_floorplan: %s pair %d at (%.2f, %.2f)" $kind $index $x $y]
  }
}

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
# The engines stand at the band's ends, next to the input and output skids
# in the margins, so that the window buffer lies in one block between them
# and its wires pass above and below each engine. The three shares of the
# free width can be given in X16_WINDOW_SHARE for a trial ("0.37 0.33 0.30"
# splits the windows round each engine as in the first floorplan).
set window_share {0.0 1.0 0.0}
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

# OUTPUT SKID FENCE
# The east margin holds the output skid alone. Left open, the placer filled
# it with the above-row store's write select and strips and the SRAM
# wrappers' registers, and their wires to the SRAM pins crossed the
# horizontal engine's width, where only M6 over the bands and the rows
# beside the engine pass (3,440 nets against 2,533 tracks at x = 309.5 um).
# The fence takes the skid's registers and every unnamed gate that only
# feeds them or is only fed by them. It stands clear of the end caps where
# the rows break at the engine and the SRAMs, and of the core edge.
proc skid_signal_nets { inst direction } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend nets $net
    }
  }
  return $nets
}

proc skid_inside { net direction } {
  upvar #0 skid_member member
  foreach iterm [$net getITerms] {
    if { ($direction eq "sinks" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal]) } {
      if { ![info exists member([[$iterm getInst] getId])] } {
        return 0
      }
    }
  }
  if { $direction eq "driver" && [llength [$net getBTerms]] > 0 } {
    return 0
  }
  return 1
}

set skid_fence 1
if { [info exists ::env(X16_SKID_FENCE)] } {
  set skid_fence $::env(X16_SKID_FENCE)
}
if { $skid_fence } {
  array unset ::skid_member
  set queue {}
  foreach inst [$block getInsts] {
    if { [string match {u_out_port[./]*} [$inst getName]] } {
      set ::skid_member([$inst getId]) 1
      lappend queue $inst
    }
  }
  set skid_named [llength $queue]
  while { [llength $queue] > 0 } {
    set next {}
    foreach inst $queue {
      foreach net [concat [skid_signal_nets $inst in] [skid_signal_nets $inst out]] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if { [info exists ::skid_member([$other getId])] || [string match {u_*} [$other getName]] \
            || [[$other getMaster] isBlock] } {
            continue
          }
          set outputs [skid_signal_nets $other out]
          set inputs [skid_signal_nets $other in]
          set fed_only 1
          foreach output $outputs {
            if { ![skid_inside $output sinks] } {
              set fed_only 0
              break
            }
          }
          set feeds_only 1
          foreach input $inputs {
            if { ![skid_inside $input driver] } {
              set feeds_only 0
              break
            }
          }
          if { ([llength $outputs] > 0 && $fed_only) || ([llength $inputs] > 0 && $feeds_only) } {
            set ::skid_member([$other getId]) 1
            lappend next $other
          }
        }
      }
    }
    set queue $next
  }

  set fence_lx [snap_x [expr { max([lindex $engine_box(u_hedge) 2], $band_ux) + [lindex $::env(MACRO_PLACE_HALO) 0] + 1.5 }]]
  set fence_ux [snap_x [expr { $core_ux - $fence_inset }]]
  set fence_ly [expr { $core_ly + ceil($fence_inset / $row_height) * $row_height }]
  set fence_uy [expr { $core_ly + floor(($core_uy - $core_ly - $fence_inset) / $row_height) * $row_height }]
  set region [odb::dbRegion_create $block output_skid_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($fence_lx * $dbu) }] [expr { round($fence_ly * $dbu) }] \
    [expr { round($fence_ux * $dbu) }] [expr { round($fence_uy * $dbu) }]
  set group [odb::dbGroup_create $region output_skid_fence]
  set skid_area 0.0
  foreach inst [$block getInsts] {
    if { [info exists ::skid_member([$inst getId])] } {
      $group addInst $inst
      set skid_master [$inst getMaster]
      set skid_area [expr { $skid_area + [$skid_master getWidth] * [$skid_master getHeight] / double($dbu * $dbu) }]
    }
  }
  set fence_area [expr { ($fence_ux - $fence_lx) * ($fence_uy - $fence_ly) }]
  puts [format "top_floorplan: output skid fence (%.2f, %.2f) to (%.2f, %.2f), %d cells (%d named), %.0f um2, %.1f%% of the fence" \
    $fence_lx $fence_ly $fence_ux $fence_uy [array size ::skid_member] $skid_named $skid_area [expr { 100.0 * $skid_area / $fence_area }]]
}

# SRAM WRAPPER FENCES
# Each SRAM pair's wrappers (request, write data and read data registers and
# their clock gates) are held in the pair's pin channel, inside the pin
# halos. Left free, the placer drew them into the middle band, and their
# SRAM pin nets made up the largest class across every cut of the band.
set wrapper_fences 1
if { [info exists ::env(X16_WRAPPER_FENCES)] } {
  set wrapper_fences $::env(X16_WRAPPER_FENCES)
}
set wrapper_fence_type EXCLUSIVE
if { [info exists ::env(X16_WRAPPER_FENCE_TYPE)] } {
  set wrapper_fence_type $::env(X16_WRAPPER_FENCE_TYPE)
}
# Each fence is narrowed about the channel's middle until its wrappers fill
# this share of it (0 keeps the whole channel). Over the whole channel they
# filled 31%, and the rest of it was closed to the top's other cells while
# the top-level rows outside the fences stood at 64% (the placer raised its
# density to that); narrowed, the strips by the SRAM pins join the top level.
set wrapper_fill 0.6
if { [info exists ::env(X16_WRAPPER_FILL)] } {
  set wrapper_fill $::env(X16_WRAPPER_FILL)
}
if { $wrapper_fences } {
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
      lappend srams $inst
    }
  }
  set fenced 0
  set pairs 0
  foreach left $srams {
    if { [$left getOrient] ne "MY" } {
      continue
    }
    set left_box [$left getBBox]
    set right ""
    foreach other $srams {
      set other_box [$other getBBox]
      set gap [expr { ([$other_box xMin] - [$left_box xMax]) / double($dbu) }]
      if { [$other getOrient] eq "R0" && [$other_box yMin] == [$left_box yMin] && $gap > 0 && $gap < 2 * $pin_channel } {
        set right $other
      }
    }
    if { $right eq "" } {
      error "top_floorplan: no pair for [$left getName]"
    }
    set right_box [$right getBBox]
    set fence_lx [snap_x [expr { [$left_box xMax] / double($dbu) + $pin_halo }]]
    set fence_ux [snap_x [expr { [$right_box xMin] / double($dbu) - $pin_halo }]]
    set fence_ly [expr { $core_ly + ceil(([$left_box yMin] / double($dbu) - $core_ly) / $row_height) * $row_height }]
    set fence_uy [expr { $core_ly + floor(([$left_box yMax] / double($dbu) - $core_ly) / $row_height) * $row_height }]
    set members {}
    set area 0.0
    foreach macro [list $left $right] {
      set prefix "[string range [$macro getName] 0 end-[string length .u_macro]]."
      foreach inst [$block getInsts] {
        if { $inst ne $macro && [string first $prefix [$inst getName]] == 0 } {
          lappend members $inst
          set master [$inst getMaster]
          set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
        }
      }
    }
    if { $wrapper_fill > 0 } {
      set need [expr { $area / ($wrapper_fill * ($fence_uy - $fence_ly)) }]
      set middle [expr { ($fence_lx + $fence_ux) / 2.0 }]
      if { $need < $fence_ux - $fence_lx } {
        set fence_lx [snap_x [expr { $middle - $need / 2.0 }]]
        set fence_ux [snap_x [expr { $middle + $need / 2.0 }]]
      }
    }
    set name "sram_wrappers_$pairs"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $wrapper_fence_type
    odb::dbBox_create $region [expr { round($fence_lx * $dbu) }] [expr { round($fence_ly * $dbu) }] \
      [expr { round($fence_ux * $dbu) }] [expr { round($fence_uy * $dbu) }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
      incr fenced
    }
    puts [format "top_floorplan: %s (%.2f, %.2f) to (%.2f, %.2f) holds the wrappers of %s and %s, %.0f um2, %.1f%%" \
      $name $fence_lx $fence_ly $fence_ux $fence_uy [$left getName] [$right getName] $area \
      [expr { 100.0 * $area / (($fence_ux - $fence_lx) * ($fence_uy - $fence_ly)) }]]
    incr pairs
  }
  puts "top_floorplan: $fenced wrapper cells fenced in $pairs pin channels"
}

# UTILIZATION WITH ENGINES
set engine_area 0.0
foreach name $engine_names {
  set engine_area [expr { $engine_area + $width($name) * $height($name) }]
}
set sram_area [expr { $macro_area - $engine_area }]
puts [format "top_floorplan: cells %.0f um2, SRAMs %.0f um2, engines %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $sram_area $engine_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
