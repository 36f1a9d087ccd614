proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_hold_count: $name is not set"
  }
  return $::env($name)
}

read_db [setting HOLD_DATABASE]
set block [ord::get_db_block]

# ENDPOINT CLASSES
# Hold repair names its buffers hold*. Each is followed through further
# buffers to the pins that it serves, and back to the cell that drives it,
# and counted once, by the first class in this order among them. Engine
# outputs and input ports count as their class from the driving side.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master in {dbf_vedge dbf_hedge}} {
    return "engine boundary"
  }
  if {$master eq "fakeram_256x64"} {
    return "SRAM inputs"
  }
  if {$pin eq "SI"} {
    return "scan links"
  }
  return "other"
}

proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The driver ahead of a buffer, through further buffers
proc source_driver {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return "port"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[buffer_output $inst] eq ""} {
      return [[$inst getMaster] getName]
    }
  }
  return ""
}

set order {"scan links" "SRAM inputs" "engine boundary" "ports" "other"}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set classes {}
  set driver [source_driver $inst]
  if {$driver in {dbf_vedge dbf_hedge}} {
    lappend classes "engine boundary"
  } elseif {$driver eq "port"} {
    lappend classes "ports"
  }
  set nets [list [buffer_output $inst]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend classes "ports"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [buffer_output [$iterm getInst]]
        if {$output ne "" && $output ne "NULL"} {
          lappend next $output
        } else {
          lappend classes [endpoint_class $iterm]
        }
      }
    }
    set nets $next
  }
  foreach class $order {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}
puts "top_hold_count: [setting HOLD_DATABASE]: $total hold buffers"
foreach class $order {
  puts [format "top_hold_count: %-16s %6d" $class [dict get $counts $class]]
}
