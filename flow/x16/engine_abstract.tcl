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
# database needs none, since its wires occupy every layer up to M6.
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
set file [open $lef w]
puts -nonewline $file "# $design abstract, written from [file tail [setting ABSTRACT_DATABASE]][string range $text $end end]"
close $file

# Layers that the abstract closes, and its pins by layer
set closed {}
set layer {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS} $line]} {
    set in_obs 1
  }
  if {[info exists in_obs] && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend closed $layer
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
