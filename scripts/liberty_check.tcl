proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty_check: $name is not set"
  }
  return $::env($name)
}

# The model's arcs name the clock's port, which need not share its name
proc clock_port {clock} {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "liberty_check: clock [get_name $clock] has [llength $sources] sources"
  }
  return [get_full_name [lindex $sources 0]]
}

# The path with the least slack of those that end at no port
proc worst_inside {ends} {
  set worst ""
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# The model's own inputs at this corner: libraries, routed database, SPEF
# and the constraints without drivers, in mode func
set corner [setting CHECK_CORNER]
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
read_db [setting CHECK_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]
read_spef [setting CHECK_SPEF]

# The model's arcs hold no clock uncertainty, and are read at ideal edges
# on the ports and at a known load. The clock ports are the released part's
# two unless CHECK_CLOCK_PORTS names others.
set inputs [get_ports [setting CHECK_INPUTS]]
set outputs [get_ports [setting CHECK_OUTPUTS]]
set load [setting CHECK_LOAD]
set clock_ports {core_clk axi_clk}
if {[info exists ::env(CHECK_CLOCK_PORTS)] && $::env(CHECK_CLOCK_PORTS) ne ""} {
  set clock_ports $::env(CHECK_CLOCK_PORTS)
}
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [concat $inputs [get_ports $clock_ports]]
set_load $load $outputs
puts "MODEL_CHECK corner $corner"
puts "MODEL_CHECK load $load"
puts "MODEL_CHECK slew 0"

# INPUT CHECKS
# Setup is the time before the capturing edge by which the port must
# settle, and hold the time after the launching edge that it must hold.
# Both follow from the slack of the worst path into the block, counted from
# the port's own arrival.
foreach port $inputs {
  set name [get_full_name $port]
  foreach {edge from} {rise -rise_from fall -fall_from} {
    foreach {check delay} {setup max hold min} {
      set worst [worst_inside [find_timing_paths $from $port -path_delay $delay \
        -group_path_count 50 -endpoint_path_count 1]]
      if {$worst eq ""} {
        puts "MODEL_CHECK none $name $check $edge"
        continue
      }
      set clock [get_property $worst endpoint_clock]
      set arrival [get_property [lindex [get_property $worst points] 0] arrival]
      set slack [get_property $worst slack]
      if {$check eq "setup"} {
        set margin [expr {[get_property $clock period] - $arrival - $slack}]
      } else {
        set margin [expr {$arrival - $slack}]
      }
      puts [format "MODEL_CHECK %s %s %s %s %.3f %s" $check $name $edge [clock_port $clock] $margin \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# CLOCK TO OUTPUT
# The model's check arcs carry the block's derates, but its delay arcs carry
# none, because the chip derates them as cell delays. Outputs are therefore
# read with the derates removed.
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  foreach {edge to} {rise -rise_to fall -fall_to} {
    foreach {side delay} {late max early min} {
      set worst [find_timing_paths $to $port -path_delay $delay]
      if {$worst eq ""} {
        puts "MODEL_CHECK none $name clock_to_output_$side $edge"
        continue
      }
      set clock [clock_port [get_property $worst startpoint_clock]]
      puts [format "MODEL_CHECK clock_to_output_%s %s %s %s %.3f %s" $side $name $edge $clock \
        [get_property $worst arrival] [get_full_name [get_property $worst startpoint]]]
    }
  }
}
