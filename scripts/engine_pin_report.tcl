# ENGINE PIN REPORT
# For every signal pin of each hardened engine in a top layout: its slack,
# its arrival, and the centre of the top's registers that start the paths
# into it or end the paths out of it, the window-buffer slice that the pin
# should face. Written as a CSV with a summary by engine, class and edge.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "engine_pin_report: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting PINREP_THREADS]
foreach lib [setting PINREP_LIBS] {
  read_liberty $lib
}
read_db [setting PINREP_DATABASE]
source [setting PINREP_RC_TCL]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc [setting PINREP_SDC]

# A globally routed database keeps its guides on its nets.
proc global_routed {} {
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      return 1
    }
    if {[incr checked] > 200} {
      return 0
    }
  }
  return 0
}
if {[info exists ::env(PINREP_SPEF)] && $::env(PINREP_SPEF) ne ""} {
  read_spef $::env(PINREP_SPEF)
  set parasitics extracted
} elseif {[design_is_routed] || [global_routed]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "engine_pin_report: [setting PINREP_DATABASE], parasitics from $parasitics"

# PIN CLASSES
# Samples p0 to p2 and q0 to q2 feed the lane compares, p3 and q3 only the
# read registers. Lane of a sample byte as in the engines' pin plan.
proc pin_class {engine name} {
  if {[regexp {^(edge|result)_([pq])\[([0-9]+)\]$} $name -> kind side bit]} {
    set byte [expr {$bit / 8}]
    if {$engine eq "u_vedge"} {
      set lane [expr {$byte / 4}]
      set column [expr {$byte % 4}]
    } else {
      set lane [expr {$byte % 16}]
      set column [expr {$byte / 16}]
    }
    set tap [expr {$side eq "p" ? 3 - $column : $column}]
    if {$kind eq "edge"} {
      set class [expr {$tap == 3 ? "sample ${side}3" : "sample ${side}0-2"}]
    } else {
      set class "result $side"
    }
    return [list $class $lane]
  }
  if {[regexp {^edge_} $name]} {
    return [list record -]
  }
  return [list other -]
}

proc edge_of {x y box} {
  lassign $box lx ly ux uy
  set distances [list [expr {$x - $lx}] west [expr {$ux - $x}] east [expr {$y - $ly}] south [expr {$uy - $y}] north]
  set best {}
  foreach {distance side} $distances {
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $side]
    }
  }
  return [lindex $best 1]
}

set csv [open [setting PINREP_CSV] w]
puts $csv "engine,pin,class,lane,edge,x,y,slack_ps,cone_x,cone_y,cone_registers,distance_um"
array set worst {}
array set count {}
array set distance_sum {}
array set away {}
foreach engine {u_vedge u_hedge} {
  set inst [$block findInst $engine]
  set bounds [$inst getBBox]
  set box [list [expr {[$bounds xMin] / double($dbu)}] [expr {[$bounds yMin] / double($dbu)}] \
    [expr {[$bounds xMax] / double($dbu)}] [expr {[$bounds yMax] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name in {clk}} {
      continue
    }
    lassign [pin_class $engine $name] class lane
    lassign [$iterm getAvgXY] found px py
    set x [expr {$px / double($dbu)}]
    set y [expr {$py / double($dbu)}]
    set edge [edge_of $x $y $box]
    set pin [get_pins $engine/$name]
    set slack [get_property $pin slack_max]
    if {[$iterm isInputSignal]} {
      set cone [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set cone [get_fanout -from $pin -endpoints_only -flat]
    }
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach cone_pin $cone {
      set cone_name [get_full_name $cone_pin]
      if {![string match */* $cone_name]} {
        continue
      }
      set cone_inst [$block findInst [file dirname $cone_name]]
      if {$cone_inst eq "NULL" || [[$cone_inst getMaster] isBlock]} {
        continue
      }
      lassign [$cone_inst getLocation] cx cy
      set sum_x [expr {$sum_x + $cx / double($dbu)}]
      set sum_y [expr {$sum_y + $cy / double($dbu)}]
      incr registers
    }
    if {$registers > 0} {
      set cone_x [expr {$sum_x / $registers}]
      set cone_y [expr {$sum_y / $registers}]
      set distance [expr {abs($cone_x - $x) + abs($cone_y - $y)}]
      # A pin faces away when its slice lies beyond the engine's far side.
      lassign $box lx ly ux uy
      set facing [switch $edge {
        west {expr {$cone_x <= $lx + 0.5 * ($ux - $lx)}}
        east {expr {$cone_x >= $lx + 0.5 * ($ux - $lx)}}
        south {expr {$cone_y <= $ly + 0.5 * ($uy - $ly)}}
        north {expr {$cone_y >= $ly + 0.5 * ($uy - $ly)}}
      }]
    } else {
      set cone_x ""
      set cone_y ""
      set distance ""
      set facing 1
    }
    puts $csv [join [list $engine $name $class $lane $edge [format %.3f $x] [format %.3f $y] \
      [format %.1f $slack] [expr {$cone_x eq "" ? "" : [format %.2f $cone_x]}] \
      [expr {$cone_y eq "" ? "" : [format %.2f $cone_y]}] $registers \
      [expr {$distance eq "" ? "" : [format %.1f $distance]}]] ,]
    set key "$engine,$class,$edge"
    incr count($key)
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
    }
    if {$distance ne ""} {
      set distance_sum($key) [expr {[info exists distance_sum($key)] ? $distance_sum($key) + $distance : $distance}]
    }
    if {!$facing} {
      incr away($key)
    }
  }
}
close $csv

puts "engine_pin_report: engine, class, edge, pins, worst slack ps, mean distance to its slice um, pins facing away"
foreach key [lsort [array names count]] {
  set mean [expr {[info exists distance_sum($key)] ? $distance_sum($key) / $count($key) : 0.0}]
  puts [format "engine_pin_report: %-38s %5d %8.1f %7.1f %5d" $key $count($key) $worst($key) $mean \
    [expr {[info exists away($key)] ? $away($key) : 0}]]
}
