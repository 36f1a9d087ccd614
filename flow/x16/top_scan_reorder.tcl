set block [ord::get_db_block]
set chain_count 32
set chain_limit 1500

if { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.csv
} else {
  set chain_file scan_chains.csv
}

proc reorder_is_synchronizer { name } {
  foreach pattern {*rst_sync* *reset_sync*} {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Input and output pin of a cell with one signal input and one signal output
proc reorder_repeater_pins { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] == 1 && [llength $outputs] == 1 } {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc reorder_is_scan_flop { inst } {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Scan loads below a net, through repeaters: SI pins and scan_out ports, each
# with the pin on the net itself that leads to it
proc reorder_links { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $bterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [reorder_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst $iterm {}]
      continue
    }
    if { ![$iterm isInputSignal] || [reorder_is_scan_flop $inst] } {
      continue
    }
    set pins [reorder_repeater_pins $inst]
    if { $pins eq {} || [lindex $pins 0] ne $iterm || [[lindex $pins 1] getNet] eq "NULL" } {
      continue
    }
    foreach link [reorder_links [[lindex $pins 1] getNet]] {
      lassign $link kind target pin repeaters
      lappend found [list $kind $target $iterm [linsert $repeaters 0 $inst]]
    }
  }
  return $found
}

# The scan_out link is cut below the last repeater that also drives other
# loads, since that repeater's input carries functional data.
proc reorder_tail_cut { pin repeaters } {
  set cut $pin
  for { set index [expr { [llength $repeaters] - 1 }] } { $index >= 0 } { incr index -1 } {
    lassign [reorder_repeater_pins [lindex $repeaters $index]] input output
    set net [$output getNet]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
      if { $index == [llength $repeaters] - 1 } {
        return [lindex [$net getBTerms] 0]
      }
      lassign [reorder_repeater_pins [lindex $repeaters [expr { $index + 1 }]]] next_input next_output
      return $next_input
    }
  }
  return $cut
}

proc reorder_clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc reorder_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc reorder_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# Where a top scan input feeds an engine, the chain goes on from the
# engine's scan output of the same engine chain: that pin's net and place.
# The port may reach the engine through input buffers.
proc reorder_engine_head { block index } {
  set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set engine_pin {}
  for { set depth 0 } { $depth < 8 && [llength $nets] && $engine_pin eq {} } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$inst getMaster] getName] in {dbf_vedge dbf_hedge} } {
          set engine_pin $iterm
        } elseif { ![reorder_is_scan_flop $inst] } {
          set pins [reorder_repeater_pins $inst]
          if { $pins ne {} && [[lindex $pins 1] getNet] ne "NULL" } {
            lappend next [[lindex $pins 1] getNet]
          }
        }
      }
    }
    set nets $next
  }
  if { $engine_pin eq {} } {
    return {}
  }
  set inst [$engine_pin getInst]
  regexp {^scan_in\[(\d+)\]$} [[$engine_pin getMTerm] getName] -> engine_index
  set head [$inst findITerm "scan_out\[$engine_index\]"]
  lassign [$head getAvgXY] found x y
  if { !$found } {
    lassign [reorder_center $inst] x y
  }
  return [list [$head getNet] [list $x $y]]
}

# TRACE CHAINS
# Chains are traced in the database rather than read from the list, so the
# step gives the same result however often the stage is run.
set chains {}
set link_repeaters {}
set engine_starts [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    error "top_scan_reorder: no net on scan_in\[$index\]"
  }
  set net [$scan_in getNet]
  set engine_head [reorder_engine_head $block $index]
  if { $engine_head ne {} } {
    lassign $engine_head net start
    dict set engine_starts $index $start
    if { $net eq "NULL" } {
      error "top_scan_reorder: the engine chain of scan_in\[$index\] drives no net"
    }
  }
  set flops {}
  set head {}
  set tail {}
  while { 1 } {
    set links [reorder_links $net]
    if { [llength $links] != 1 } {
      error "top_scan_reorder: chain $index has [llength $links] scan loads on [$net getName] after [llength $flops] flops"
    }
    lassign [lindex $links 0] kind target pin repeaters
    if { $kind eq "port" } {
      if { $target ne "scan_out\[$index\]" } {
        error "top_scan_reorder: chain $index reaches $target"
      }
      set tail [reorder_tail_cut $pin $repeaters]
      break
    }
    if { $head eq {} } {
      set head [[$target findITerm SI] getNet]
    } else {
      lappend link_repeaters {*}$repeaters
    }
    lappend flops $target
    if { [llength $flops] > $chain_limit } {
      error "top_scan_reorder: chain $index is longer than $chain_limit flops"
    }
    set net [[$target findITerm QN] getNet]
    if { $net eq "NULL" } {
      error "top_scan_reorder: [$target getName] drives no net"
    }
  }
  set clock [reorder_clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  regexp {^SDF([HL])} [[[lindex $flops 0] getMaster] getName] -> edge
  lappend chains [dict create index $index clock $clock edge $edge head $head tail $tail flops $flops]
}

# The placed order is kept beside the new list, for checks on the placed design
set placed_out [open [file rootname $chain_file]_placed.csv w]
puts $placed_out "chain,position,clock,instance"
foreach chain $chains {
  set position 0
  foreach flop [dict get $chain flops] {
    puts $placed_out "[dict get $chain index],$position,[dict get $chain clock],[$flop getName]"
    incr position
  }
}
close $placed_out

# UNITS BY LEAF
# A synchronizer's stages stay together and in order, and join the leaf of
# their first stage.
set groups [dict create]
foreach chain $chains {
  dict lappend groups "[dict get $chain clock] [dict get $chain edge]" [dict get $chain index]
}
set leaf_changes_before 0
foreach chain $chains {
  set previous {}
  foreach flop [dict get $chain flops] {
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous ne {} && $leaf ne $previous } {
      incr leaf_changes_before
    }
    set previous $leaf
  }
}

proc reorder_tour { items start } {
  # Nearest neighbour from start, over items of {location payload}
  set tour {}
  set here $start
  set rest $items
  while { [llength $rest] > 0 } {
    set best 0
    set best_distance {}
    set position 0
    foreach item $rest {
      set distance [reorder_distance $here [lindex $item 0]]
      if { $best_distance eq {} || $distance < $best_distance } {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set item [lindex $rest $best]
    lappend tour $item
    set here [lindex $item 0]
    set rest [lreplace $rest $best $best]
  }
  return $tour
}

# Reverses segments of an open path while that shortens it, ends fixed
proc reorder_two_opt { items } {
  set count [llength $items]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $count - 2 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < $count - 1 } { incr j } {
        set a [lindex $items [expr { $i - 1 }] 0]
        set b [lindex $items $i 0]
        set c [lindex $items $j 0]
        set d [lindex $items [expr { $j + 1 }] 0]
        if { [reorder_distance $a $c] + [reorder_distance $b $d] < [reorder_distance $a $b] + [reorder_distance $c $d] - 1 } {
          set items [lreplace $items $i $j {*}[lreverse [lrange $items $i $j]]]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $items
}

# Flops of the engine chain at the head of each top chain, from the
# stitch's list, and the mean x of each chain's top flops
set ::engine_counts [dict create]
set engine_list [file rootname $chain_file]_engines.csv
if { [file exists $engine_list] } {
  set channel [open $engine_list]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    lassign [split $line ,] index engine engine_chain flops
    dict set ::engine_counts $index $flops
  }
  close $channel
}
if { [dict size $::engine_counts] != [dict size $engine_starts] } {
  error "top_scan_reorder: [dict size $engine_starts] chains start in an engine, $engine_list lists [dict size $::engine_counts]"
}
proc engine_flops { index } {
  if { [dict exists $::engine_counts $index] } {
    return [dict get $::engine_counts $index]
  }
  return 0
}
foreach chain $chains {
  set x 0.0
  foreach flop [dict get $chain flops] {
    set x [expr { $x + [lindex [reorder_center $flop] 0] }]
  }
  set chain_x([dict get $chain index]) [expr { $x / [llength [dict get $chain flops]] }]
}

set new_order [dict create]
dict for {group indices} $groups {
  set units [dict create]
  set unit_flops [dict create]
  foreach index $indices {
    foreach flop [dict get [lindex $chains $index] flops] {
      set name [$flop getName]
      set unit $name
      if { [reorder_is_synchronizer $name] } {
        regsub {[./][^./]*$} $name {} unit
      }
      dict lappend unit_flops $unit $flop
    }
  }
  set leaves [dict create]
  dict for {unit flops} $unit_flops {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [reorder_center $flop] fx fy
      set x [expr { $x + $fx }]
      set y [expr { $y + $fy }]
    }
    set count [llength $flops]
    set leaf [[[lindex $flops 0] findITerm CLK] getNet]
    dict lappend leaves $leaf [list [list [expr { $x / $count }] [expr { $y / $count }]] $unit $count]
  }

  # Leaves are cut west to east into pieces of at most 12 flops, so that
  # the stripes balance to within a piece. With whole leaves the last
  # stripe took the rounding of all the others and passed the limit.
  set pieces [dict create]
  dict for {leaf items} $leaves {
    set piece 0
    set size 0
    foreach item [lsort -real -index {0 0} $items] {
      if { $size > 0 && $size + [lindex $item 2] > 12 } {
        incr piece
        set size 0
      }
      dict lappend pieces "$leaf/$piece" $item
      incr size [lindex $item 2]
    }
  }
  set leaves $pieces

  # Whole leaves go to chains in stripes from west to east
  set leaf_list {}
  set total 0
  dict for {leaf items} $leaves {
    set x 0.0
    set y 0.0
    set size 0
    foreach item $items {
      lassign [lindex $item 0] ix iy
      set weight [lindex $item 2]
      set x [expr { $x + $ix * $weight }]
      set y [expr { $y + $iy * $weight }]
      incr size $weight
    }
    lappend leaf_list [list [list [expr { $x / $size }] [expr { $y / $size }]] $leaf $size]
    incr total $size
  }
  set leaf_list [lsort -real -index {0 0} $leaf_list]

  # The chains keep their west to east order from the stitch, so that an
  # engine chain stays next to its engine, and each takes as many top flops
  # as leave every chain, engine part included, at the same length.
  set indices [lmap item [lsort -real -index 1 [lmap index $indices { list $index $chain_x($index) }]] { lindex $item 0 }]
  set remaining_chains [llength $indices]
  set remaining $total
  set remaining_engine 0
  foreach index $indices {
    incr remaining_engine [engine_flops $index]
  }
  set stripes {}
  set stripe {}
  set stripe_size 0
  foreach item $leaf_list {
    set size [lindex $item 2]
    set current [engine_flops [lindex $indices [llength $stripes]]]
    set target [expr { ($remaining + $remaining_engine) / double($remaining_chains) - $current }]
    if { $remaining_chains > 1 && $stripe_size > 0 &&
         ($stripe_size + $size > $chain_limit - $current || $stripe_size + $size / 2.0 > $target) } {
      lappend stripes $stripe
      incr remaining -$stripe_size
      incr remaining_engine -$current
      incr remaining_chains -1
      set stripe {}
      set stripe_size 0
    }
    lappend stripe $item
    incr stripe_size $size
  }
  lappend stripes $stripe
  if { [llength $stripes] != [llength $indices] } {
    error "top_scan_reorder: $group has [llength $stripes] stripes for [llength $indices] chains"
  }

  # Leaf path and flops within each leaf
  # Each stripe runs south on its west half and north on its east half, as
  # the stitch does, so both ends stay near the ports on the north edge.
  foreach index $indices stripe $stripes {
    set half [expr { [llength $stripe] / 2 }]
    set west [lsort -real -decreasing -index {0 1} [lrange $stripe 0 [expr { $half - 1 }]]]
    set east [lsort -real -increasing -index {0 1} [lrange $stripe $half end]]
    set path [reorder_two_opt [concat $west $east]]
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set here [list [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 }] [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 }]]
    if { [dict exists $engine_starts $index] } {
      set here [dict get $engine_starts $index]
    }
    set ordered {}
    foreach item $path {
      set tour [reorder_tour [dict get $leaves [lindex $item 1]] $here]
      set here [lindex $tour end 0]
      lappend ordered {*}$tour
    }

    # No chain ends on a synchronizer stage
    set tail [llength $ordered]
    while { $tail > 0 && [reorder_is_synchronizer [lindex $ordered [expr { $tail - 1 }] 1]] } {
      incr tail -1
    }
    if { $tail == 0 } {
      error "top_scan_reorder: chain $index holds only synchronizer stages"
    }
    if { $tail < [llength $ordered] } {
      set last_single [lindex $ordered [expr { $tail - 1 }]]
      set ordered [lreplace $ordered [expr { $tail - 1 }] [expr { $tail - 1 }]]
      lappend ordered $last_single
    }
    set flops {}
    foreach item $ordered {
      lappend flops {*}[dict get $unit_flops [lindex $item 1]]
    }
    if { [llength $flops] + [engine_flops $index] > $chain_limit } {
      error "top_scan_reorder: chain $index has [llength $flops] top flops and [engine_flops $index] in its engine"
    }
    dict set new_order $index $flops
  }
}

# RECONNECT
# Every SI pin leaves its old link first. Repeaters that served only a link
# are then removed, and each chain is joined again from its scan_in net to
# the pin that leads to its scan_out port.
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    [$flop findITerm SI] disconnect
  }
  [dict get $chain tail] disconnect
}
set removed 0
set candidates [lsort -unique [lmap inst $link_repeaters { $inst getName }]]
set progress 1
while { $progress } {
  set progress 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    lassign [reorder_repeater_pins $inst] input output
    set net [$output getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set progress 1
    }
  }
}

set leaf_changes_after 0
set chain_out [open $chain_file w]
puts $chain_out "chain,position,clock,instance"
foreach chain $chains {
  set index [dict get $chain index]
  set previous [dict get $chain head]
  set previous_leaf {}
  set position 0
  foreach flop [dict get $new_order $index] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous_leaf ne {} && $leaf ne $previous_leaf } {
      incr leaf_changes_after
    }
    set previous_leaf $leaf
    puts $chain_out "$index,$position,[dict get $chain clock],[$flop getName]"
    incr position
  }
  [dict get $chain tail] connect $previous
  if { [reorder_is_synchronizer [[lindex [dict get $new_order $index] end] getName]] } {
    error "top_scan_reorder: chain $index ends on a synchronizer"
  }
}
close $chain_out

set lengths [lmap index [dict keys $new_order] { llength [dict get $new_order $index] }]
puts "top_scan_reorder: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  clock leaf changes along the chains $leaf_changes_before before, $leaf_changes_after after,\
  $removed link repeaters removed, list in $chain_file"
