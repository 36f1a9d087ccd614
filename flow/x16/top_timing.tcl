proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_timing: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting TIMING_THREADS]

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib [setting TIMING_SLOW_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [setting TIMING_FAST_LIBS] {
  read_liberty -corner fast $lib
}
read_db [setting TIMING_DATABASE]
source [setting TIMING_RC_TCL]

# CONSTRAINTS
# Flow mode, as the flow times the design. Once the tree is built the
# clocks are propagated and the port budgets count from its mean arrival.
set block [ord::get_db_block]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *cts* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built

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
read_sdc [setting TIMING_SDC]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef -corner slow $::env(TIMING_SPEF)
  read_spef -corner fast $::env(TIMING_SPEF)
  set parasitics "extracted"
} elseif {[design_is_routed] || [global_routed]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "top_timing: [setting TIMING_DATABASE], clock tree [expr {$tree_built ? {propagated} : {ideal}}], parasitics from $parasitics"

# PATH CLASSES
# By the pins where a path starts and ends. The read select ends at an
# engine's inputs, the write select starts at its outputs and ends in the
# windows, and the fetch paths end at the window buffer's fetch registers.
proc path_class {start end} {
  if {[regexp {^u_[vh]edge/} $end]} {
    return "read select (to engine pins)"
  }
  if {[regexp {^u_[vh]edge/} $start]} {
    return "write select (from engine pins)"
  }
  if {[string match */SI $end]} {
    return "scan links"
  }
  if {[regexp {^u_(core|axi)_rst_sync/} $start]} {
    return "reset fanout"
  }
  if {![string match */* $start]} {
    return "input ports"
  }
  if {![string match */* $end]} {
    return "output ports"
  }
  if {[string match *u_macro/* $end]} {
    return "SRAM inputs"
  }
  if {[string match *u_macro/* $start]} {
    return "SRAM outputs"
  }
  if {[regexp {^u_wbuf[./].*fetch} $end]} {
    return "fetch (window buffer)"
  }
  if {[regexp {^u_wbuf[./]} $end]} {
    return "window buffer, other"
  }
  if {[regexp {^u_bs[./]} $end]} {
    return "strength unit"
  }
  return "other"
}

proc class_report {corner kind count} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst [dict create]
  set failing [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {abs($slack) > 1e6} {
      continue
    }
    set class [path_class $start $end]
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts [format "top_timing: %s %s | %-32s | %8.1f ps | %5d failing of the %d worst endpoints | %s -> %s" \
      $corner $kind $class $slack $fails $count $start $end]
  }
}

# SUMMARY
proc worst_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach corner {slow fast} {
  puts [format "top_timing: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
puts [format "top_timing: setup TNS %.1f ps, %d endpoints failing setup, %d hold" \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

class_report slow max 20000
class_report fast min 20000

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
