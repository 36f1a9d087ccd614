proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "engine_abstract: $name is not set"
  }
  return $::env($name)
}

read_db [setting ABSTRACT_DATABASE]
set block [ord::get_db_block]
set design [$block getName]
set lef [setting ABSTRACT_LEF]

# CLOSED LAYERS
# A floorplan has no wires yet on the layers that the engine will route, so
# the early abstract closes them with obstructions over the core. The routed
# database needs none, since its wires occupy every layer up to M5.
set core [$block getCoreArea]
if {[info exists ::env(ABSTRACT_LAYERS)]} {
  foreach name $::env(ABSTRACT_LAYERS) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $lef

# The writer's stamp holds its version. It is replaced, so that a new tool
# version alone does not change the committed view.
set file [open $lef r]
set text [read $file]
close $file
set end [string first "\n" $text]
if {![string match "#*" [string range $text 0 $end-1]]} {
  error "engine_abstract: $lef does not begin with a comment"
}
set text "# $design abstract, written from [file tail [setting ABSTRACT_DATABASE]][string range $text $end end]"

# OPEN LAYERS
# The writer closes every layer that holds a shape, M6 too for its supply
# straps. Those straps are the supply pins, so the obstructions of each
# open layer are dropped, and the top can route on it between the straps.
set open_layers {}
if {[info exists ::env(ABSTRACT_OPEN_LAYERS)]} {
  set open_layers $::env(ABSTRACT_OPEN_LAYERS)
}

# An open layer must hold no signal wire, or the top would route over it
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in $open_layers} {
      error "engine_abstract: net [$net getName] has a wire on [$layer getName], which the abstract leaves open"
    }
  }
}
set kept {}
set in_obs 0
set skip 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in $open_layers}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set text [join $kept "\n"]
set file [open $lef w]
puts -nonewline $file $text
close $file

# Layers that the abstract closes, and its pins by layer
set closed {}
set in_obs 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend closed $layer
  }
}
foreach layer $open_layers {
  if {$layer in $closed} {
    error "engine_abstract: $layer is still closed in $lef"
  }
}
set pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pins [[$box getTechLayer] getName]
    }
  }
}
puts "engine_abstract: $lef, [format %.2f [expr {[[$block getDieArea] dx] / 1000.0}]] x [format %.2f [expr {[[$block getDieArea] dy] / 1000.0}]] um, obstructions on [lsort -unique $closed], pins by layer $pins"
