# test_mode is held at 0 by case analysis in every mode, so repair never
# buffers its net, and a tree built by repair at placement ended with 100 to
# 170 um nets behind 2x and 3x buffers (0.55 ns of slew at the slow corner).
# The tree is built here by location after the clock tree: clusters of test
# enables with a buffer each, those buffers grouped again level by level,
# and repeaters wherever a driver is further than TM_REACH from a load.
set tm_block [ord::get_db_block]
set ::tm_units [$tm_block getDbUnitsPerMicron]
set tm_leaf_cell BUFx4_ASAP7_75t_L
set tm_trunk_cell BUFx6f_ASAP7_75t_L
set tm_leaf_loads 10
set tm_leaf_span 40.0
set tm_group_loads 4
set tm_group_span 80.0
set tm_reach 50.0

proc tm_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {[$box xCenter] / double($::tm_units)}] [expr {[$box yCenter] / double($::tm_units)}]
}

proc tm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Splits items {iterm x y} at the median of the longer side until each part
# holds at most max_loads within a half perimeter of max_span.
proc tm_clusters {items max_loads max_span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_loads && $width + $height <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [tm_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [tm_clusters [lrange $sorted $half end] $max_loads $max_span]
}

proc tm_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
  list $x $y
}

# A new buffer on the port net, in front of the given loads; returns its input
proc tm_insert {net items cell location} {
  set loads [lmap item $items { tm_pin [lindex $item 0] }]
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell $cell \
    -buffer_name test_mode_buffer -net_name test_mode_net -location $location
  set inst [[[[lindex $items 0 0] getNet] getFirstOutput] getInst]
  dict set ::tm_new [$inst getName] $inst
  return [$inst findITerm A]
}

# LOADS
# Buffers left on the net by earlier steps are taken out first, so that the
# tree below is the only one. Every load must see the port's polarity.
set tm_net [[$tm_block findBTerm test_mode] getNet]
set tm_loads {}
set tm_old {}
set tm_queue [list [list $tm_net 0]]
while {[llength $tm_queue]} {
  set tm_queue [lassign $tm_queue tm_item]
  lassign $tm_item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend tm_old $inst
      lappend tm_queue [list [[tm_output $inst] getNet] $inverted]
    } elseif {[regexp {^INV} $master] && !$inverted} {
      # An inverter stays where synthesis put it, as a load of the tree,
      # since the loads behind it take test_mode inverted.
      lappend tm_loads $iterm
    } else {
      if {$inverted} {
        error "top_test_mode_tree: [$inst getName] sees test_mode inverted"
      }
      lappend tm_loads $iterm
    }
  }
}
foreach iterm $tm_loads {
  $iterm disconnect
  $iterm connect $tm_net
}
foreach inst $tm_old {
  set net [[tm_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# LEAF CLUSTERS AND GROUPS
set ::tm_new [dict create]
set tm_items [lmap iterm $tm_loads { concat [list $iterm] [tm_xy $iterm] }]
set tm_level 0
set tm_buffers 0
while {1} {
  if {$tm_level == 0} {
    set clusters [tm_clusters $tm_items $tm_leaf_loads $tm_leaf_span]
    set cell $tm_leaf_cell
  } else {
    set clusters [tm_clusters $tm_items $tm_group_loads $tm_group_span]
    set cell $tm_trunk_cell
  }
  if {$tm_level > 0 && [llength $clusters] == [llength $tm_items]} {
    break
  }
  set next {}
  foreach cluster $clusters {
    set location [tm_centre $cluster]
    set input [tm_insert $tm_net $cluster $cell $location]
    lappend next [concat [list $input] $location]
    incr tm_buffers
  }
  set tm_items $next
  incr tm_level
  if {[llength $tm_items] <= $tm_group_loads} {
    break
  }
}

# ROOT AND REPEATERS
# One buffer at the port drives the top of the tree. Any load further than
# tm_reach from its driver gets repeaters along the way.
set tm_port_box [[$tm_block findBTerm test_mode] getBBox]
set tm_port_xy [list [expr {[$tm_port_box xCenter] / double($::tm_units)}] [expr {[$tm_port_box yCenter] / double($::tm_units)}]]
set tm_core [$tm_block getCoreArea]
set tm_root_xy [list \
  [expr {min(max([lindex $tm_port_xy 0], [$tm_core xMin] / double($::tm_units) + 2), [$tm_core xMax] / double($::tm_units) - 2)}] \
  [expr {min(max([lindex $tm_port_xy 1], [$tm_core yMin] / double($::tm_units) + 2), [$tm_core yMax] / double($::tm_units) - 2)}]]
tm_insert $tm_net $tm_items BUFx12f_ASAP7_75t_L $tm_root_xy
incr tm_buffers

set tm_repeaters 0
set tm_pending [list [[lindex [$tm_net getITerms] 0] getInst]]
while {[llength $tm_pending]} {
  set tm_pending [lassign $tm_pending driver]
  set output [tm_output $driver]
  set here [tm_xy $output]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set there [tm_xy $iterm]
    set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set load $iterm
    set steps [expr {int(ceil($distance / $tm_reach)) - 1}]
    for {set step $steps} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set location [list [expr {[lindex $here 0] + $fraction * ([lindex $there 0] - [lindex $here 0])}] \
        [expr {[lindex $here 1] + $fraction * ([lindex $there 1] - [lindex $here 1])}]]
      set load [tm_insert [$load getNet] [list [concat [list $load] $location]] $tm_trunk_cell $location]
      incr tm_repeaters
    }
    set inst [$iterm getInst]
    if {[dict exists $::tm_new [$inst getName]]} {
      lappend tm_pending $inst
    }
  }
}

# Repair must leave the tree as built.
dict for {name inst} $::tm_new {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
puts "top_test_mode_tree: [llength $tm_loads] test enables, [llength $tm_old] old buffers removed,\
  $tm_buffers buffers on $tm_level levels and a root, $tm_repeaters repeaters"
