# SLVT SHARE
# Repair takes SLVT on every late path, and at 16 lanes that left 26 to 28%
# of the engine's logic in SLVT against the specification's 25%. Cells with
# the most setup slack go back to their LVT twins, a batch at a time, until
# the share is under ENGINE_SLVT_TARGET percent. A batch that takes the
# worst slack under the setup margin, or under the worst slack before the
# step where that is lower already, is taken back and tried in halves.
set slvt_block [ord::get_db_block]
set slvt_db [ord::get_db]
set slvt_target $::env(ENGINE_SLVT_TARGET)
set slvt_margin $::env(SETUP_SLACK_MARGIN)

proc slvt_worst_ps {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

# SLVT logic cells off the clock tree, each with its LVT twin and the worst
# setup slack at its outputs, most slack first; and the count of logic cells
proc slvt_candidates {block db} {
  set found {}
  set logic 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr logic
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [$db findMaster [regsub {_SL$} $master _L]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq {} || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {!$clock && $slack ne {}} {
      lappend found [list $slack $inst $twin $master]
    }
  }
  list [lsort -real -decreasing -index 0 $found] $logic
}

proc slvt_swap {items to} {
  upvar slvt_db db
  foreach item $items {
    lassign $item slack inst twin master
    if {$to eq "lvt"} {
      $inst swapMaster $twin
    } else {
      $inst swapMaster [$db findMaster $master]
    }
  }
}

lassign [slvt_candidates $slvt_block $slvt_db] slvt_cells slvt_logic
set slvt_before [llength $slvt_cells]
set slvt_floor [expr {min($slvt_margin, [slvt_worst_ps])}]
set slvt_swapped 0
for {set round 0} {$round < 4} {incr round} {
  lassign [slvt_candidates $slvt_block $slvt_db] slvt_cells slvt_logic
  set needed [expr {[llength $slvt_cells] - int(floor($slvt_target * $slvt_logic / 100.0))}]
  if {$needed <= 0} {
    break
  }
  set batch 512
  set index 0
  set round_swapped 0
  while {$needed > 0 && $index < [llength $slvt_cells]} {
    if {[lindex $slvt_cells $index 0] < $slvt_margin + 5} {
      break
    }
    set size [expr {min($batch, $needed)}]
    set items [lrange $slvt_cells $index [expr {$index + $size - 1}]]
    slvt_swap $items lvt
    if {[slvt_worst_ps] < $slvt_floor} {
      slvt_swap $items slvt
      if {$batch > 8} {
        set batch [expr {$batch / 2}]
      } else {
        incr index $size
      }
      continue
    }
    incr index $size
    incr needed -$size
    incr slvt_swapped $size
    incr round_swapped $size
  }
  if {$round_swapped == 0} {
    break
  }
}
lassign [slvt_candidates $slvt_block $slvt_db] slvt_cells slvt_logic
puts [format "engine_slvt: %d SLVT cells back to LVT, SLVT %d to %d of %d logic cells (%.2f%%), worst setup slack %.1f ps" \
  $slvt_swapped $slvt_before [llength $slvt_cells] $slvt_logic [expr {100.0 * [llength $slvt_cells] / $slvt_logic}] [slvt_worst_ps]]
