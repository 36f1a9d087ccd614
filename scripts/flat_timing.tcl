proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

# One corner a session, setup at the slow one and hold at the fast one
set corner [setting FLAT_CORNER]
if {$corner eq "slow"} {
  set check setup
  set side max
} elseif {$corner eq "fast"} {
  set check hold
  set side min
} else {
  error "flat_timing: FLAT_CORNER is $corner, not slow or fast"
}
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}

# NETLISTS
# Each block's final netlist defines its module, so the top links it as
# logic and no Liberty model of the block may be read. A later definition
# of a module replaces an earlier one, so a module may be defined twice only
# where the first is a stub without cells, as a top's netlist can hold for
# a block.
set definitions [dict create]
foreach netlist [setting FLAT_NETLISTS] {
  set file [open $netlist]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
      set module $name
      set cells 0
    } elseif {$module ne "" && [regexp {^\s*endmodule} $line]} {
      if {[dict exists $definitions $module]} {
        lassign [dict get $definitions $module] first first_cells
        if {$first_cells} {
          error "flat_timing: module $module is defined in $first and again in $netlist"
        }
      }
      dict set definitions $module [list $netlist $cells]
      set module ""
    } elseif {$module ne "" && [regexp {^\s*([^\s(]+)\s+\S+\s*\(} $line -> word] &&
              $word ni {input output inout wire assign reg supply0 supply1 tri}} {
      set cells 1
    }
  }
  close $file
  read_verilog $netlist
}
link_design [setting FLAT_TOP]

# PARASITICS
# The blocks' files go in ahead of the top's. A net that runs from one
# block into another is joined across both only when the top's file comes
# after them.
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
foreach {instance spef} $blocks {
  read_spef -path $instance $spef
  puts "flat_timing: $instance parasitics from $spef"
}
read_spef [setting FLAT_TOP_SPEF]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no annotation counts in: $annotation"
}
puts "PARASITICS $corner unannotated $unannotated partial $partial"

# WHOLE DESIGN
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "flat_timing: no constrained path"
}
puts [format "FLAT %s %s %.2f %s %s" $corner $check [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# BUDGETS
# FLAT_BUDGETS holds triples of port pattern, maximum and minimum delay, as
# the blocks' own constraints set them from the mean clock arrival at their
# registers.
if {[llength $blocks]} {
  set clock [get_clocks [setting FLAT_CLOCK]]
  set period [get_property $clock period]
  set setup_uncertainty [setting FLAT_SETUP_UNCERTAINTY]
  set hold_uncertainty [setting FLAT_HOLD_UNCERTAINTY]
  set budgets [setting FLAT_BUDGETS]
  if {[llength $budgets] % 3} {
    error "flat_timing: FLAT_BUDGETS is not a list of pattern, maximum and minimum"
  }
}

proc budget_of {port} {
  foreach {pattern maximum minimum} $::budgets {
    if {[string match $pattern $port]} {
      return [list $maximum $minimum]
    }
  }
  return {}
}

# Loads or drivers of a net: leaf pins, also those below the hierarchical
# pins of lower instances on it, and ports of the top
proc leaf_pins {net kind skip} {
  if {$kind eq "load"} {
    lassign {input output} pin_direction port_direction
  } else {
    lassign {output input} pin_direction port_direction
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $skip} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet $name]
      if {$inner ne ""} {
        lappend found {*}[leaf_pins $inner $kind $skip]
      }
    } elseif {[get_property $pin direction] eq $pin_direction} {
      lappend found $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq $port_direction} {
      lappend found $port
    }
  }
  return $found
}

# Arrival and required time of each transition at a pin that a constrained
# path passes
proc pin_times {pin side} {
  set times {}
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_${side}_$transition]
    set slack [get_property $pin slack_${side}_$transition]
    if {![string is double -strict $arrival] || ![string is double -strict $slack] ||
        abs($slack) > 1e9 || abs($arrival) > 1e9} {
      continue
    }
    if {$side eq "max"} {
      lappend times [list $arrival [expr {$arrival + $slack}]]
    } else {
      lappend times [list $arrival [expr {$arrival - $slack}]]
    }
  }
  return $times
}

foreach {instance spef} $blocks {
  # CLOCK ARRIVAL IN THE BLOCK
  # Early and late means over the block's registers, without clock gates
  # and macros, which are no sinks of its tree.
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $late]} {
    error "flat_timing: no register of [setting FLAT_CLOCK] in $instance"
  }
  set registers [llength $late]
  set early [expr {[tcl::mathop::+ {*}$early] / $registers}]
  set late [expr {[tcl::mathop::+ {*}$late] / $registers}]
  puts [format "CLOCK %s %s %d %.2f %.2f" $corner $instance $registers $early $late]

  # BOUNDARY PINS
  # The budget is judged at the output of the cell that drives each
  # boundary net, the nearest point to the pin that has an arrival, because
  # the block's own run adds a driving cell or a load behind the budget.
  # Slack and required time are taken at the loads on the far side. Every
  # figure counts from the edge that the block's constraints take: the late
  # mean for a launch and the early one for a capture.
  foreach direction {input output} {
    set pins 0
    set timed 0
    set unbudgeted 0
    set worst_slack ""
    set worst_arrival ""
    set worst_required ""
    foreach boundary [get_pins $instance/* -filter "direction == $direction"] {
      set boundary_name [get_full_name $boundary]
      set port [string range $boundary_name [string length $instance/] end]
      incr pins
      set budget [budget_of $port]
      if {![llength $budget]} {
        incr unbudgeted
        continue
      }
      lassign $budget maximum minimum
      set inner [get_nets $boundary_name]
      set outer [get_nets -of_objects $boundary]
      if {$direction eq "input"} {
        set far [leaf_pins $inner load $boundary_name]
        set drivers [leaf_pins $outer driver $boundary_name]
        if {$check eq "setup"} {
          set reference $late
          set point $maximum
        } else {
          set reference $early
          set point $minimum
        }
      } else {
        set far [leaf_pins $outer load $boundary_name]
        set drivers [leaf_pins $inner driver $boundary_name]
        if {$check eq "setup"} {
          set reference $early
          set point [expr {$period - $maximum - $setup_uncertainty}]
        } else {
          set reference $late
          set point [expr {$hold_uncertainty - $minimum}]
        }
      }

      # Far side
      set counted 0
      foreach pin $far {
        set name [get_full_name $pin]
        foreach times [pin_times $pin $side] {
          set counted 1
          lassign $times arrival required
          set required [expr {$required - $reference}]
          if {$check eq "setup"} {
            set slack [expr {$required - $arrival + $reference}]
            set required_margin [expr {$required - $point}]
          } else {
            set slack [expr {$arrival - $reference - $required}]
            set required_margin [expr {$point - $required}]
          }
          if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
            set worst_slack [list $slack $name]
          }
          if {$worst_required eq "" || $required_margin < [lindex $worst_required 2]} {
            set worst_required [list $required $point $required_margin $name]
          }
        }
      }
      if {!$counted} {
        continue
      }
      incr timed

      # Driving side
      # A timed load with no timed driver leaves the budget undecided, which
      # counts as a miss.
      set driver_name none
      set arrival_margin -1e30
      set arrival nan
      if {[llength $drivers] == 1} {
        set driver_name [get_full_name [lindex $drivers 0]]
        foreach times [pin_times [lindex $drivers 0] $side] {
          set driver_arrival [expr {[lindex $times 0] - $reference}]
          if {$check eq "setup"} {
            set margin [expr {$point - $driver_arrival}]
          } else {
            set margin [expr {$driver_arrival - $point}]
          }
          if {$arrival eq "nan" || $margin < $arrival_margin} {
            set arrival $driver_arrival
            set arrival_margin $margin
          }
        }
      }
      if {$arrival eq "nan"} {
        puts "UNDECIDED $corner $check $boundary_name driver $driver_name"
        set arrival 1e30
        set arrival_margin -1e30
      }
      if {$arrival_margin < 0} {
        puts [format "OVER %s %s %s %s %.2f %.2f %.2f %s %s" $corner $check $instance $direction \
          $arrival $point $arrival_margin $boundary_name $driver_name]
      }
      if {$worst_arrival eq "" || $arrival_margin < [lindex $worst_arrival 2]} {
        set worst_arrival [list $arrival $point $arrival_margin $boundary_name $driver_name]
      }
    }
    puts "BOUNDARY $corner $check $instance $direction pins $pins timed $timed unbudgeted $unbudgeted"
    if {$worst_slack ne ""} {
      puts [format "BOUNDARY_SLACK %s %s %s %s %.2f %s" $corner $check $instance $direction {*}$worst_slack]
      puts [format "BUDGET %s %s %s %s %.2f %.2f %.2f %s %s" $corner $check $instance $direction {*}$worst_arrival]
      puts [format "REQUIRED %s %s %s %s %.2f %.2f %.2f %s" $corner $check $instance $direction {*}$worst_required]
    }
  }
}
