proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "engine_budgets: $name is not set"
  }
  return $::env($name)
}

# One corner a run, so that every figure below is that corner's
set corner [setting ENGINE_CORNER]
foreach lib [setting ENGINE_LIBS] {
  read_liberty $lib
}
read_db [setting ENGINE_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE func

# The parasitics go in ahead of the constraints, so that the mean clock
# arrival which the port budgets count from includes the clock wires.
source [setting ENGINE_RC_TCL]
read_spef [setting ENGINE_SPEF]
read_sdc [setting ENGINE_SDC]

set mean [mean_clock_arrival core_clk]
set paths_per_class [setting ENGINE_PATHS]
puts [format "ENGINE %s mean_clock_arrival %.1f" $corner $mean]

# BOUNDARY POINTS
# At 4 lanes the engines are flat in the top and only their registers keep
# the u_vedge. and u_hedge. prefix, so the boundary is found from the path.
# A read path enters the engine at its read register. Any other input path
# enters at the last pin that still reaches one of the engine's P or Q read
# registers, which is the read select's output. A record field comes
# straight from a window register and enters where that register's
# repeaters end. An output leaves at the last logic pin whose whole fanin
# starts at that engine's registers. Repeaters (buffers and inverters)
# count as wire on the top's side.
proc repeater {pin} {
  regexp {^(BUF|INV|CKINVDC|HB)x} [get_property [get_cells -of_objects $pin] ref_name]
}

proc entry_point {path engine} {
  set points [get_property $path points]
  set last [lindex $points end]
  if {[string match "$engine.read_*" [get_full_name [get_cells -of_objects [get_property $last pin]]]]} {
    return [list $last data]
  }
  for {set index [expr {[llength $points] - 2}]} {$index >= 0} {incr index -1} {
    set point [lindex $points $index]
    foreach cell [get_fanout -from [get_property $point pin] -endpoints_only -only_cells] {
      if {[string match "$engine.read_\[pq\]*" [get_full_name $cell]]} {
        return [list $point data]
      }
    }
  }
  set entry [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![repeater $pin]} {
      break
    }
    set entry $point
  }
  return [list $entry record]
}

proc exit_point {path engine} {
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string match "$engine.*" [get_full_name [get_cells -of_objects $pin]]]} {
      set last $point
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inside 1
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
      if {![string match "$engine.*" [get_full_name $cell]]} {
        set inside 0
        break
      }
    }
    if {!$inside} {
      break
    }
    if {![repeater $pin]} {
      set last $point
    }
  }
  return $last
}

proc relative {point} {
  expr {[get_property $point arrival] - $::mean}
}

# Worst path of each endpoint, worst first
proc class_paths {check from to} {
  find_timing_paths -from $from -to $to -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc show_path {title path} {
  puts "ENGINE_PATH $::corner $title"
  puts "  start [get_full_name [get_property $path startpoint]]"
  puts "  end   [get_full_name [get_property $path endpoint]]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    puts [format "  %8.1f  %-60s %s" [get_property $point arrival] [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name]]
  }
  puts [format "  slack %.1f" [get_property $path slack]]
}

# Input classes: late and early arrival where the path enters the engine
proc measure_inputs {name engine from to} {
  set setup [class_paths max $from $to]
  set hold [class_paths min $from $to]
  if {![llength $setup] || ![llength $hold]} {
    error "engine_budgets: no timed path in class $name of $engine"
  }
  # The engine's share is the delay from the entry to the register, and
  # the required time is the latest arrival at the register that meets
  # setup, both taken over the same paths.
  set late -1e9
  set late_slack 0
  set share 0
  set required 1e9
  set records 0
  foreach path [lrange $setup 0 [expr {$::paths_per_class - 1}]] {
    lassign [entry_point $path $engine] point kind
    set arrival [relative $point]
    puts [format "SPLIT %s %s %s %s %s entry %.1f end %.1f required %.1f slack %.1f" $::corner $name $engine $kind \
      [get_full_name [get_property $path endpoint]] $arrival [expr {[get_property $path arrival] - $::mean}] \
      [expr {[get_property $path required] - $::mean}] [get_property $path slack]]
    if {$kind eq "record"} {
      incr records
      continue
    }
    if {$arrival > $late} {
      set late $arrival
      set late_slack [get_property $path slack]
    }
    set share [expr {max($share, [get_property $path arrival] - $::mean - $arrival)}]
    set required [expr {min($required, [get_property $path required] - $::mean)}]
  }
  set early 1e9
  foreach path [lrange $hold 0 [expr {$::paths_per_class - 1}]] {
    set early [expr {min($early, [relative [lindex [entry_point $path $engine] 0]])}]
  }
  set worst [lindex $setup 0]
  puts [format "ENGINE %s %s %s endpoints %d setup_wns %.1f hold_wns %.1f entry_late %.1f entry_late_slack %.1f entry_early %.1f worst_entry %.1f worst_end %.1f engine_share %.1f required %.1f record_paths %d" \
    $::corner $name $engine [llength $setup] [get_property $worst slack] [get_property [lindex $hold 0] slack] \
    $late $late_slack $early [relative [lindex [entry_point $worst $engine] 0]] [expr {[get_property $worst arrival] - $::mean}] \
    $share $required $records]
  show_path "$name $engine setup" $worst
  show_path "$name $engine hold" [lindex $hold 0]
}

# Output classes: arrival where the path leaves the engine, and the latest
# and earliest leaving times that keep the top's own slack on every path
proc measure_outputs {name engine from to} {
  set setup [class_paths max $from $to]
  set hold [class_paths min $from $to]
  if {![llength $setup] || ![llength $hold]} {
    error "engine_budgets: no timed path in class $name of $engine"
  }
  set late -1e9
  set latest 1e9
  foreach path [lrange $setup 0 [expr {$::paths_per_class - 1}]] {
    set point [exit_point $path $engine]
    if {$point eq ""} {
      error "engine_budgets: no exit from $engine on a $name path to [get_full_name [get_property $path endpoint]]"
    }
    if {[relative $point] > $late} {
      set late [relative $point]
      set late_path $path
    }
    set latest [expr {min($latest, [relative $point] + [get_property $path slack])}]
  }
  set early 1e9
  set earliest -1e9
  foreach path [lrange $hold 0 [expr {$::paths_per_class - 1}]] {
    set point [exit_point $path $engine]
    if {$point eq ""} {
      error "engine_budgets: no exit from $engine on a $name path to [get_full_name [get_property $path endpoint]]"
    }
    set early [expr {min($early, [relative $point])}]
    set earliest [expr {max($earliest, [relative $point] - [get_property $path slack])}]
  }
  set worst [lindex $setup 0]
  puts [format "ENGINE %s %s %s endpoints %d setup_wns %.1f hold_wns %.1f exit_late %.1f exit_latest_allowed %.1f exit_early %.1f exit_earliest_allowed %.1f worst_exit %.1f" \
    $::corner $name $engine [llength $setup] [get_property $worst slack] [get_property [lindex $hold 0] slack] \
    $late $latest $early $earliest [relative [exit_point $worst $engine]]]
  show_path "$name $engine setup" $worst
  show_path "$name $engine latest exit" $late_path
  show_path "$name $engine hold" [lindex $hold 0]
}

# CLASSES
set window [get_cells u_wbuf.*]
set window_data [get_pins u_wbuf.*/D]
foreach engine {u_vedge u_hedge} {
  measure_inputs read_select $engine $window [get_pins $engine.read_*/D]
  measure_inputs lane_decision $engine $window [get_pins $engine.g_lane*/D]
  set results [get_cells $engine.held_*]
  measure_outputs write_select $engine $results $window_data
  set elsewhere [get_pins {u_out_port.*/D u_above.*/D}]
  if {$engine eq "u_hedge"} {
    measure_outputs result_out $engine $results $elsewhere
  }
}
puts "ENGINE $corner done"
