# V6 ARRAYS OVER THE ENGINES
# Where the top's M7 straps cross its M6 straps over an engine, the core
# grid makes a full via array, and the engine grid, whose area the strap
# crosses, adds a one-row array along each edge of the strap inside the
# full one. Those rows break the cut spacing against the full array (17,367
# markers on V6 in the route of be23faf) and connect nothing that the full
# array does not. Every via over an engine or its halo that lies wholly inside another
# via of its net on the same layers is removed; the step fails if none was.
set block [ord::get_db_block]
set halo [expr {round(1.0 * [$block getDefUnits])}]
set removed 0
foreach name {u_vedge u_hedge} {
  set outline [[$block findInst $name] getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] < [$outline xMin] - $halo || [$box xMin] > [$outline xMax] + $halo
            || [$box yMax] < [$outline yMin] - $halo || [$box yMin] > [$outline yMax] + $halo} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list $box [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set inner {}
    foreach a $vias {
      lassign $a box bottom top x1 y1 x2 y2
      foreach b $vias {
        lassign $b other other_bottom other_top ox1 oy1 ox2 oy2
        if {$other eq $box || $other_bottom ne $bottom || $other_top ne $top} {
          continue
        }
        set area [expr {($x2 - $x1) * ($y2 - $y1)}]
        set other_area [expr {($ox2 - $ox1) * ($oy2 - $oy1)}]
        if {$x1 >= $ox1 && $x2 <= $ox2 && $y1 >= $oy1 && $y2 <= $oy2 && $area < $other_area} {
          lappend inner $box
          break
        }
      }
    }
    foreach box $inner {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "top_post_pdn: no via inside another over the engines; the grid has changed, look again"
}
puts "top_post_pdn: $removed vias inside others over the engines removed"
