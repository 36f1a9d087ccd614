# CLOCK GATE COPIES BY PLACE
# A register clock gate of the top drives all the registers that share its
# enable, and the placer spreads them to where they are read: a transposer
# tile's 128 registers span up to 210 x 130 um, an output or write stage's
# 512 to 1,054 up to 230 x 220 um. The tree builder then hangs one sub-tree
# below each gate, and on the routed top of record r25 those sub-trees put
# their registers up to 100 ps after the mean arrival. Each gate whose
# registers span more than X16_GATE_CLONE_SPAN um (width plus height) is
# copied here, before the tree is built: its registers are split into
# clusters by place (k-means on their locations), each cluster gets a copy
# of the gate on the same clock, enable and test enable, placed at the
# cluster's centre (the tree step legalizes it), and the tree builder balances every copy's registers
# with the rest. Gates in front of SRAMs are off the clock at this point
# and are left alone. Logic is unchanged: every copy computes the same
# gated clock.

proc gate_clone_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_gate_clone.tcl: $name is not set"
  }
  return $::env($name)
}

proc gate_clone_kmeans {points k} {
  # Seeds: the points at even steps along x, so that every run is the same.
  set sorted [lsort -real -index 1 $points]
  set n [llength $sorted]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    set p [lindex $sorted [expr {int(($c + 0.5) * $n / $k)}]]
    lappend centres [list [lindex $p 1] [lindex $p 2]]
  }
  set assign {}
  for {set round 0} {$round < 12} {incr round} {
    set assign {}
    set sx [lrepeat $k 0.0]
    set sy [lrepeat $k 0.0]
    set count [lrepeat $k 0]
    foreach p $points {
      lassign $p iterm x y
      set best 0
      set best_d 1e30
      for {set c 0} {$c < $k} {incr c} {
        lassign [lindex $centres $c] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $c
        }
      }
      lappend assign $best
      lset sx $best [expr {[lindex $sx $best] + $x}]
      lset sy $best [expr {[lindex $sy $best] + $y}]
      lset count $best [expr {[lindex $count $best] + 1}]
    }
    for {set c 0} {$c < $k} {incr c} {
      if {[lindex $count $c] > 0} {
        lset centres $c [list [expr {[lindex $sx $c] / [lindex $count $c]}] [expr {[lindex $sy $c] / [lindex $count $c]}]]
      }
    }
  }
  return [list $centres $assign]
}

set gate_clone_span [expr {[gate_clone_setting X16_GATE_CLONE_SPAN] * 1000}]
set gate_clone_min_sinks [gate_clone_setting X16_GATE_CLONE_MIN_SINKS]
set gate_clone_block [ord::get_db_block]
set gate_clone_gates 0
set gate_clone_copies 0
foreach inst [$gate_clone_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if {[$clock getNet] eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set points {}
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set n [llength $points]
  if {$n < 2 * $gate_clone_min_sinks || ($x1 - $x0) + ($y1 - $y0) <= $gate_clone_span} {
    continue
  }
  set k [expr {int(ceil(double($x1 - $x0) / $gate_clone_span)) * int(ceil(double($y1 - $y0) / $gate_clone_span))}]
  set k [expr {max(2, min($k, $n / $gate_clone_min_sinks))}]
  lassign [gate_clone_kmeans $points $k] centres assign

  # Cluster 0 keeps the gate and its net; the others get a copy each.
  set master [$inst getMaster]
  set name [$inst getName]
  set net_name [[$gated getNet] getName]
  set targets [list $inst]
  set nets [list [$gated getNet]]
  for {set c 1} {$c < $k} {incr c} {
    set copy [odb::dbInst_create $gate_clone_block $master "${name}_copy$c"]
    if {$copy eq "NULL"} {
      error "top_gate_clone.tcl: cannot create a copy of $name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $gate_clone_block "${net_name}_copy$c"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    lappend targets $copy
    lappend nets $net
    incr gate_clone_copies
  }
  foreach p $points c $assign {
    if {$c != 0} {
      set iterm [lindex $p 0]
      $iterm disconnect
      $iterm connect [lindex $nets $c]
    }
  }
  for {set c 0} {$c < $k} {incr c} {
    lassign [lindex $centres $c] cx cy
    set target [lindex $targets $c]
    $target setLocation [expr {int($cx)}] [expr {int($cy)}]
    $target setPlacementStatus PLACED
  }
  incr gate_clone_gates
}
global_connect
puts "top_gate_clone.tcl: $gate_clone_copies copies of $gate_clone_gates clock gates whose registers span more than [expr {$gate_clone_span / 1000}] um"
