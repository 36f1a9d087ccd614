proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
  return $::env($name)
}

# One corner a run, so that every figure below is that corner's
set corner [setting CLOCK_CORNER]
foreach lib [setting CLOCK_LIBS] {
  read_liberty $lib
}

read_db [setting CLOCK_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
} else {
  source [setting CLOCK_RC_TCL]
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# PORT REGISTERS
# Registers with a path to or from a functional port. Clock, reset and test
# ports reach every register and are left out.
# A hardened block names its own in CLOCK_TEST_PORTS.
set test_ports {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
if {[info exists ::env(CLOCK_TEST_PORTS)] && $::env(CLOCK_TEST_PORTS) ne ""} {
  set test_ports $::env(CLOCK_TEST_PORTS)
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set functional 1
  foreach pattern $test_ports {
    if {[string match $pattern $name]} {
      set functional 0
    }
  }
  if {$functional && [get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {$functional} {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach register [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $register] 1
}
foreach register [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $register] 1
}

# CLOCK ARRIVAL AT REGISTER CLOCK PINS
set clock_names {core_clk axi_clk}
if {[info exists ::env(CLOCK_NAMES)] && $::env(CLOCK_NAMES) ne ""} {
  set clock_names $::env(CLOCK_NAMES)
}
foreach clock_name $clock_names {
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set instance [get_cells -of_objects $pin]
    set cell [get_full_name $instance]
    set port [dict exists $port_registers $cell]
    puts "ARRIVAL $corner $clock_name $port [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $instance ref_name] [get_full_name $pin]"
  }
}
