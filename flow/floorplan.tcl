set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM MACROS BY STORE
set sram_master fakeram_256x64
set stores {luma 16 chroma 8 side 4 roi 8}

set macros [dict create]
foreach store [dict keys $stores] {
  dict set macros $store {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  set name [$inst getName]
  set hits {}
  foreach store [dict keys $stores] {
    if { [string match -nocase "*${store}*" $name] } {
      lappend hits $store
    }
  }
  if { [llength $hits] != 1 } {
    error "floorplan: SRAM $name matches stores {$hits}, expected exactly one"
  }
  dict lappend macros [lindex $hits 0] $name
}

# The base layer sorts ahead of the enhancement layer in every naming seen so
# far (layer[0] before layer[1], base before enh), so each store is split in
# halves after a dictionary sort.
dict for {store count} $stores {
  set names [lsort -dictionary [dict get $macros $store]]
  if { [llength $names] != $count } {
    error "floorplan: found [llength $names] $store SRAMs, expected $count"
  }
  dict set macros $store $names
}

proc layer_half { names half } {
  set size [expr { [llength $names] / 2 }]
  if { $half eq "base" } {
    return [lrange $names 0 [expr { $size - 1 }]]
  }
  return [lrange $names $size end]
}

set luma [dict get $macros luma]
set chroma [dict get $macros chroma]
set side [dict get $macros side]
set roi [dict get $macros roi]

# Luma sits on the north row of the south band, next to the horizontal engine.
set south_north_row {}
set south_south_row {}
foreach half {base enh} {
  set layer_luma [layer_half $luma $half]
  lappend south_north_row {*}[lrange $layer_luma 0 5]
  lappend south_south_row {*}[lrange $layer_luma 6 end] {*}[layer_half $chroma $half]
}

# Side information takes the two western pairs, above the strength unit.
set north_row [concat $side $roi]

# CORE AND MACRO GEOMETRY
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set master [[ord::get_db] findMaster $sram_master]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]

# SRAM pins sit on M4 at a fixed offset in the macro, so the macro's y must
# also land on the M4 track grid for the pins to be on track.
set pin_offset {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
  break
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_offset }]

# BAND SIZES
set edge_margin 35.0   ;# band ends to the west and east core edges
set pin_channel 10.0   ;# between facing pin edges of a pair
set back_gap_min 1.08  ;# between the backs of neighbouring pairs
set pin_halo 1.0
set macro_halo 2.0

# A channel holds the input flops of two SRAMs (74 inputs each, about five
# hold buffers per input) and their 128 read registers, about 165 um2 over
# 42 um at 60% density, so 10 um leaves room for the stores' own logic.
set pair_width [expr { 2 * $macro_width + $pin_channel }]
set band_width [expr { $core_ux - $core_lx - 2 * $edge_margin }]
set south_back_gap [expr { ($band_width - 6 * $pair_width) / 5 }]
if { $south_back_gap < $back_gap_min } {
  error [format "floorplan: six pairs of %.2f um do not fit the %.2f um band" \
    $pair_width $band_width]
}
set north_gap [expr { $band_width - 6 * $pair_width - 4 * $back_gap_min }]

# Hooks run inside a procedure, so the procedures below share the grid
# through a global array.
array set ::floorplan_grid [list core_lx $core_lx core_ly $core_ly site_width $site_width \
  row_height $row_height dbu $dbu pin_offset $pin_offset m4_offset $m4_offset \
  m4_pitch $m4_pitch macro_width $macro_width pin_channel $pin_channel]

proc snap_x { x } {
  upvar #0 floorplan_grid grid
  set origin $grid(core_lx)
  return [expr { $origin + round(($x - $origin) / $grid(site_width)) * $grid(site_width) }]
}

# Steps along the rows until the pins are on M4 tracks as well.
proc snap_y { y direction } {
  upvar #0 floorplan_grid grid
  set row [expr { round(($y - $grid(core_ly)) / $grid(row_height)) }]
  for { set step 0 } { $step < 64 } { incr step } {
    set y_dbu [expr { round(($grid(core_ly) + $row * $grid(row_height)) * $grid(dbu)) }]
    if { ($y_dbu + $grid(pin_offset) - $grid(m4_offset)) % $grid(m4_pitch) == 0 } {
      return [expr { $y_dbu / double($grid(dbu)) }]
    }
    incr row $direction
  }
  error "floorplan: no row puts the SRAM pins on M4 tracks near y $y"
}

# PLACEMENT
set south_y [snap_y $core_ly 1]
set luma_y [snap_y [expr { $south_y + $macro_height }] 1]
set north_y [snap_y [expr { $core_uy - $macro_height }] -1]

# Each pair is mirrored so that both pin edges face the channel between them.
proc place_pair { left right x y } {
  upvar #0 floorplan_grid grid
  place_macro -macro_name $left -location [list [snap_x $x] $y] -orientation MY -exact
  set x_right [snap_x [expr { $x + $grid(macro_width) + $grid(pin_channel) }]]
  place_macro -macro_name $right -location [list $x_right $y] -orientation R0 -exact
}

foreach {row y} [list $south_south_row $south_y $south_north_row $luma_y] {
  for { set pair 0 } { $pair < 6 } { incr pair } {
    set x [expr { $core_lx + $edge_margin + $pair * ($pair_width + $south_back_gap) }]
    place_pair [lindex $row [expr { 2 * $pair }]] [lindex $row [expr { 2 * $pair + 1 }]] $x $y
  }
}

for { set pair 0 } { $pair < 6 } { incr pair } {
  if { $pair < 3 } {
    set x [expr { $core_lx + $edge_margin + $pair * ($pair_width + $back_gap_min) }]
  } else {
    set x [expr { $core_ux - $edge_margin - (6 - $pair) * $pair_width \
      - (5 - $pair) * $back_gap_min }]
  }
  place_pair [lindex $north_row [expr { 2 * $pair }]] \
    [lindex $north_row [expr { 2 * $pair + 1 }]] $x $north_y
}

# KEEP-OUTS
# Pin edges keep a narrow halo, the backs of neighbouring pairs are blocked
# across their gap, and the other edges keep the wider halo.
set all_macros [concat $south_south_row $south_north_row $north_row]
foreach name $all_macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr { [$box xMin] / double($dbu) }]
  set ly [expr { [$box yMin] / double($dbu) }]
  set ux [expr { [$box xMax] / double($dbu) }]
  set uy [expr { [$box yMax] / double($dbu) }]
  if { [$inst getOrient] eq "MY" } {
    set west_halo $macro_halo
    set east_halo $pin_halo
  } else {
    set west_halo $pin_halo
    set east_halo $macro_halo
  }
  set north_halo $macro_halo
  set south_halo $macro_halo
  foreach other $all_macros {
    if { $other eq $name } {
      continue
    }
    set other_box [[$block findInst $other] getBBox]
    set olx [expr { [$other_box xMin] / double($dbu) }]
    set oux [expr { [$other_box xMax] / double($dbu) }]
    set oly [expr { [$other_box yMin] / double($dbu) }]
    set ouy [expr { [$other_box yMax] / double($dbu) }]
    if { $oly < $uy && $ouy > $ly } {
      if { $oux <= $lx && $lx - $oux < 2 * $macro_halo && $west_halo == $macro_halo } {
        set west_halo [expr { ($lx - $oux) / 2 }]
      }
      if { $olx >= $ux && $olx - $ux < 2 * $macro_halo && $east_halo == $macro_halo } {
        set east_halo [expr { ($olx - $ux) / 2 }]
      }
    }
  }
  set keep_lx [expr { max($core_lx, $lx - $west_halo) }]
  set keep_ly [expr { max($core_ly, $ly - $south_halo) }]
  set keep_ux [expr { min($core_ux, $ux + $east_halo) }]
  set keep_uy [expr { min($core_uy, $uy + $north_halo) }]
  odb::dbBlockage_create $block \
    [expr { round($keep_lx * $dbu) }] [expr { round($keep_ly * $dbu) }] \
    [expr { round($keep_ux * $dbu) }] [expr { round($keep_uy * $dbu) }]
}

# PORT RESET COPY
# The synchronizer's port copy is meant to drive the ready and valid gates
# alone, but synthesis merges it with the domain reset gate, which leaves
# those gates at the far end of the domain's reset buffer tree. A copy of the
# gate is made here from the same inputs where none exists.
proc port_reset_copy { block path ports } {
  set outputs {}
  foreach inst [$block getInsts] {
    if { [string first "$path/" [$inst getName]] != 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set outputs [[$iterm getNet] getName] $inst
      }
    }
  }
  set gates {}
  foreach port $ports {
    set driver [[[$block findBTerm $port] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      error "floorplan: port $port has no driver"
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $outputs [[$iterm getNet] getName]] } {
        lappend gates $iterm
      }
    }
  }
  # Synthesis may fold the reset into a port's own logic elsewhere; such a
  # port keeps it, and the others still get the copy.
  if { [llength $gates] == 0 } {
    puts "floorplan: no reset pin at the gates of $ports, nothing to copy"
    return
  }
  if { [llength $gates] != [llength $ports] } {
    puts "floorplan: found [llength $gates] reset pins at the gates of $ports"
  }
  set reset [[lindex $gates 0] getNet]
  set source [dict get $outputs [$reset getName]]
  if { [llength [$reset getITerms]] <= [llength $ports] + 1 } {
    puts "floorplan: $ports already have a reset copy of their own"
    return
  }
  set copy [odb::dbInst_create $block [$source getMaster] "$path/port_copy"]
  set net [odb::dbNet_create $block "$path/port_rst"]
  foreach iterm [$source getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $pin connect $net
    } else {
      $pin connect [$iterm getNet]
    }
  }
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $net
  }
  puts "floorplan: [$copy getName] drives the reset pins of $ports"
}

port_reset_copy $block u_core_rst_sync {smp_in_ready prm_in_ready flt_out_valid}

# RESET SYNCHRONIZERS
# The core reset gates the sample and parameter readies on the west edge and
# the filtered valid on the east edge, so its synchronizer is fenced at the
# middle of the west edge, where the readies are short and the valid has the
# core's width to cover. The AXI synchronizer is fenced under the north
# macros, next to the AXI pins. The fences stand a few microns in from the
# core edge so that the end taps stay outside them.
proc fence_cells { block path name x y width height } {
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if { [string first "$path/" [$inst getName]] == 0 || [string first "$path." [$inst getName]] == 0 } {
      lappend members $inst
    }
  }
  if { [llength $members] == 0 } {
    error "floorplan: no cells under $path"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x * $dbu) }] [expr { round($y * $dbu) }] \
    [expr { round(($x + $width) * $dbu) }] [expr { round(($y + $height) * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of %s fenced at (%.2f, %.2f), %.2f x %.2f um" \
    [llength $members] $path $x $y $width $height]
}

set fence_width [expr { 48 * $site_width }]
set fence_height [expr { 8 * $row_height }]
set fence_inset 4.0

set core_fence_y [expr { $core_ly + round(($core_uy - $core_ly - $fence_height) / 2 / $row_height) * $row_height }]
fence_cells $block u_core_rst_sync core_reset_fence \
  [snap_x [expr { $core_lx + $fence_inset }]] $core_fence_y $fence_width $fence_height

set north_floor $core_uy
foreach name $north_row {
  set box [[$block findInst $name] getBBox]
  set north_floor [expr { min($north_floor, [$box yMin] / double($dbu)) }]
}
set axi_fence_y [expr { $core_ly + floor(($north_floor - $macro_halo - $fence_inset - $fence_height - $core_ly) / $row_height) * $row_height }]
fence_cells $block u_axi_rst_sync axi_reset_fence \
  [snap_x [expr { ($core_lx + $core_ux - $fence_width) / 2 }]] $axi_fence_y $fence_width $fence_height

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  set area [expr { [$inst_master getWidth] * [$inst_master getHeight] / double($dbu * $dbu) }]
  if { [$inst_master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set core_for_target [expr { ($cell_area + $macro_area) / 0.60 }]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr { $core_ux - $core_lx }] [expr { $core_uy - $core_ly }] $cell_area $macro_area $utilization]
puts [format "floorplan: 60%% at 1.6:1 needs a core of %.1f x %.1f um" \
  [expr { sqrt($core_for_target * 1.6) }] [expr { sqrt($core_for_target / 1.6) }]]
puts [format "floorplan: south band gap between pairs %.2f um, north centre gap %.2f um" \
  $south_back_gap $north_gap]
