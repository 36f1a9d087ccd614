# LIBRARIES
define_corners slow fast
foreach lib $::env(GATE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(GATE_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(GATE_DATABASE)
set block [[[ord::get_db] getChip] getBlock]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]

# SUPPLIES
# Every power and ground pin of every instance is on a supply net of its
# kind, and each supply net leaves the block through a pin.
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
    if {[llength [$net getBTerms]] == 0} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[$net getName] has no block pin"
      }
    }
  }
}
if {$supply_nets == 0} {
  incr unconnected
  set first_unconnected "no supply net"
}
puts "GATE supply $unconnected $first_unconnected"

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, and
# overlaps no other macro.
set boxes {}
set illegal 0
set first_illegal ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set problem ""
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set problem "status [$inst getPlacementStatus]"
  } elseif {[lindex $rect 0] < [$core xMin] || [lindex $rect 1] < [$core yMin] ||
            [lindex $rect 2] > [$core xMax] || [lindex $rect 3] > [$core yMax]} {
    set problem "outside the core"
  } elseif {$grid > 0 && ([lindex $rect 0] % $grid || [lindex $rect 1] % $grid)} {
    set problem "off the manufacturing grid"
  } else {
    foreach {other other_rect} $boxes {
      if {[lindex $rect 0] < [lindex $other_rect 2] && [lindex $other_rect 0] < [lindex $rect 2] &&
          [lindex $rect 1] < [lindex $other_rect 3] && [lindex $other_rect 1] < [lindex $rect 3]} {
        set problem "overlaps $other"
        break
      }
    }
  }
  if {$problem ne ""} {
    incr illegal
    if {$first_illegal eq ""} {
      set first_illegal "[$inst getName] $problem"
    }
  }
  lappend boxes [$inst getName] $rect
}
puts "GATE macros $illegal [expr {[llength $boxes] / 2}] macros $first_illegal"

# ROUTING
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
set first_unrouted ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$first_unrouted eq ""} {
      set first_unrouted [$net getName]
    }
  }
}
puts "GATE unrouted $unrouted $first_unrouted"

# SLACK
# The routed wires are extracted and each corner reads them, and the
# constraints come after them so that the port budgets count from the
# extracted mean clock arrival, as in sign-off.
source $::env(GATE_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(GATE_RCX_RULES)
write_spef $::env(GATE_SPEF)
read_spef -corner slow $::env(GATE_SPEF)
read_spef -corner fast $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
read_spef -corner slow $::env(GATE_SPEF)
read_spef -corner fast $::env(GATE_SPEF)
puts [format "GATE slack %.2f %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
