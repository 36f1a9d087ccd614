proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
  return $::env($name)
}

# Hold repair names every buffer that it inserts hold<N>. The router loads
# one database a session, so the earlier stage only lists its hold buffers
# (HOLD_LIST), and the later one reads that list (HOLD_BEFORE) and
# classifies the buffers that are new.
# With HOLD_LIBS the later stage is also timed, so that each link's clock
# skew can be read beside its class.
set timed [expr {[info exists ::env(HOLD_LIBS)] && $::env(HOLD_LIBS) ne "" && ![info exists ::env(HOLD_LIST)]}]
if {$timed} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db [setting HOLD_DATABASE]
set block [ord::get_db_block]
set stage [file rootname [file tail [setting HOLD_DATABASE]]]

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts "HOLD $stage hold_buffers [llength $hold_buffers]"

if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set out [open $::env(HOLD_LIST) w]
  foreach inst $hold_buffers {
    puts $out [$inst getName]
  }
  close $out
  puts "HOLD $stage listed in $::env(HOLD_LIST)"
  exit
}

set earlier [dict create]
set in [open [setting HOLD_BEFORE]]
foreach name [split [read -nonewline $in] \n] {
  dict set earlier $name 1
}
close $in

# CONNECTIVITY
# Loads and sources are followed through repeaters, so that a hold buffer
# is charged to the pins that it delays, whatever the later repair put
# between them.
proc repeater {inst} {
  regexp {^(BUF|INV|CKINVDC|HB)x} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads as {kind name pin master}: kind is cell or port
proc sinks {inst {depth 0}} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL" || $depth > 50} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[repeater $load]} {
      lappend found {*}[sinks $load [expr {$depth + 1}]]
    } else {
      lappend found [list cell [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]]
    }
  }
  return $found
}

# Driver as {kind name}: the first one upstream that is not a repeater
proc driver_of {inst {depth 0}} {
  set net [input_net $inst]
  if {$net eq "NULL" || $depth > 50} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[repeater $driver]} {
        return [driver_of $driver [expr {$depth + 1}]]
      }
      return [list cell [$driver getName]]
    }
  }
  return {none {}}
}

# CLASSES
# A buffer takes the first class that any of its sinks or its source
# gives, in this order: scan link (a flop's SI pin), SRAM input (a pin of a
# fakeram macro), engine boundary, port, other. The engine boundary is a pin
# of a u_vedge or u_hedge block in the derivative's top. In the flat part it
# is a read-stage register of an engine (read_* or g_lane*) or a path that
# starts at one of the engines' registers.
set engine_blocks {u_vedge u_hedge}
set engine_read_stage {u_[vh]edge.read_* u_[vh]edge.g_lane*}
set engine_registers {u_[vh]edge.*}

# Groups collapse indices and the register suffix, and put every
# unnamed gate in one group.
proc group_name {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {^(_[0-9]+_|[a-z_]+[0-9]+)$} $name {gate} name
  return $name
}

set classes {scan sram engine port other}
set links {}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set groups [dict create]
set added 0
set later [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  dict set later $name 1
  if {[dict exists $earlier $name]} {
    continue
  }
  incr added
  set loads [sinks $inst]
  lassign [driver_of $inst] source_kind source_name

  set class other
  set group "no load"
  set capture ""
  foreach wanted $classes {
    foreach load $loads {
      lassign $load kind load_name pin master
      set hit 0
      switch $wanted {
        scan {
          set hit [expr {$kind eq "cell" && $pin eq "SI"}]
        }
        sram {
          set hit [expr {$kind eq "cell" && [string match fakeram* $master]}]
        }
        engine {
          if {$kind eq "cell" && $load_name in $engine_blocks} {
            set hit 1
          }
          foreach pattern $engine_read_stage {
            if {$kind eq "cell" && [string match $pattern $load_name]} {
              set hit 1
            }
          }
        }
        port {
          set hit [expr {$kind eq "port"}]
        }
        other {
          set hit 1
        }
      }
      if {$hit} {
        set class $wanted
        set group [expr {$kind eq "port" ? "output $load_name" : "[group_name $load_name]/[group_name $pin]"}]
        set capture [expr {$kind eq "port" ? "" : $load_name}]
        break
      }
    }
    if {$wanted eq "engine" && $class eq "other"} {
      foreach pattern $engine_registers {
        if {$source_kind eq "cell" && [string match $pattern $source_name]} {
          set class engine
          set group "from [group_name $source_name]"
        }
      }
    }
    if {$wanted eq "port" && $class eq "other" && $source_kind eq "port"} {
      set class port
      set group "input [group_name $source_name]"
    }
    if {$class ne "other"} {
      break
    }
  }
  dict incr counts $class
  dict incr groups "$class $group"
  foreach load $loads {
    if {$capture eq "" && [lindex $load 0] eq "cell"} {
      set capture [lindex $load 1]
    }
  }
  if {$source_kind eq "cell" && $capture ne ""} {
    lappend links [list $class $source_name $capture]
  }
}

set removed 0
foreach name [dict keys $earlier] {
  if {![dict exists $later $name]} {
    incr removed
  }
}

# REPORT
puts "HOLD $stage added $added removed $removed before [dict size $earlier] after [llength $hold_buffers]"
foreach class $classes {
  puts "HOLD_CLASS $stage $class [dict get $counts $class]"
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
foreach {group count} $ranked {
  puts "HOLD_GROUP $stage $count $group"
}

# LINK SKEW
# Capture clock minus launch clock at the two registers of each link, both
# late arrivals, with the tree propagated and wires estimated from
# placement, and the launch clock's latency. A positive skew is hold that
# the buffers make up for. The derates add to hold a share of the latency
# that the two clock paths do not have in common.
if {$timed} {
  set clock_tree_built 1
  set SIGNOFF_MODE func
  read_sdc [setting HOLD_SDC]
  source [setting HOLD_RC_TCL]
  estimate_parasitics -placement
  set skews [dict create]
  set latencies [dict create]
  foreach link $links {
    lassign $link class launch capture
    set launch_pins [get_pins -quiet "$launch/CLK"]
    set capture_pins [get_pins -quiet "$capture/CLK $capture/clk"]
    if {![llength $launch_pins] || ![llength $capture_pins]} {
      continue
    }
    set launch_time [get_property [lindex $launch_pins 0] arrival_max_rise]
    set capture_time [get_property [lindex $capture_pins 0] arrival_max_rise]
    if {$launch_time eq "" || $capture_time eq ""} {
      continue
    }
    dict lappend skews $class [expr {$capture_time - $launch_time}]
    dict lappend latencies $class $launch_time
  }
  foreach class $classes {
    if {![dict exists $skews $class]} {
      continue
    }
    set values [lsort -real [dict get $skews $class]]
    set count [llength $values]
    puts [format "HOLD_SKEW %s %s links %d mean %.1f median %.1f p90 %.1f launch_latency %.1f" $stage $class $count \
      [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 9 / 10}]] \
      [expr {[tcl::mathop::+ {*}[dict get $latencies $class]] / $count}]]
  }
}
