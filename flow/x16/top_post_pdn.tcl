# M6 OVER THE ENGINES
# top_pdn.tcl put an M6 obstruction over each engine and its halo so that
# the core grid's M6 straps stop at the engines. With the grid built, the
# obstructions go again: signals may use M6 over the engines between the
# engines' own supply pins. Any other M6 obstruction is left alone, and the
# step fails unless exactly one was taken off each engine.
set block [ord::get_db_block]
set halo [expr { round(1.0 * [$block getDefUnits]) }]
set removed 0
foreach name {u_vedge u_hedge} {
  set box [[$block findInst $name] getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if { [[$shape getTechLayer] getName] eq "M6" && [$obstruction getInstance] eq "NULL"
         && [$shape xMin] == [$box xMin] - $halo && [$shape yMin] == [$box yMin] - $halo
         && [$shape xMax] == [$box xMax] + $halo && [$shape yMax] == [$box yMax] + $halo } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
if { $removed != 2 } {
  error "top_post_pdn: took $removed M6 obstructions off the engines, not 2"
}
puts "top_post_pdn: M6 obstructions over the engines removed"
