# REGISTER CLOCK GATES AT THEIR REGISTERS
# The placer leaves a register clock gate where its enable and clock pull
# it, since the gated clock net to its registers is not weighed: on the
# placed top of record r25 a gate stood 51 um on average, and up to 216 um,
# from the median place of its registers. The tree builder then starts each
# gate's own sub-tree at the gate, and its wires after the gate run that far
# before they reach the registers. Each register clock gate whose
# registers' median place lies more than X16_GATE_PLACE_DISTANCE um (x plus
# y) from it is moved to that median here, before the tree is built; the
# tree step legalizes it. Gates in front of SRAMs are off the clock at this
# point and are left where they are. The netlist is unchanged.

proc gate_place_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

if {![info exists ::env(X16_GATE_PLACE_DISTANCE)] || $::env(X16_GATE_PLACE_DISTANCE) eq ""} {
  error "top_gate_place.tcl: X16_GATE_PLACE_DISTANCE is not set"
}
set gate_place_distance [expr {$::env(X16_GATE_PLACE_DISTANCE) * 1000}]
set gate_place_block [ord::get_db_block]
set gate_place_moved 0
set gate_place_total 0.0
foreach inst [$gate_place_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if {[$clock getNet] eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set mx [gate_place_median $xs]
  set my [gate_place_median $ys]
  lassign [$inst getLocation] gx gy
  set distance [expr {abs($gx - $mx) + abs($gy - $my)}]
  if {$distance <= $gate_place_distance} {
    continue
  }
  $inst setLocation $mx $my
  $inst setPlacementStatus PLACED
  incr gate_place_moved
  set gate_place_total [expr {$gate_place_total + $distance / 1000.0}]
}
puts [format "top_gate_place.tcl: %d register clock gates moved to their registers' median place, %.0f um in all, those more than %.0f um from it" \
  $gate_place_moved $gate_place_total [expr {$gate_place_distance / 1000.0}]]
