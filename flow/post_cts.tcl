# Latency of the rising core or AXI clock edge at a pin, midway between early
# and late; empty where the edge arrives inverted or not at all.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((?:core_clk|axi_clk) \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM CLOCK TAPS
# Each SRAM is clocked from the tap of the register tree that leads its own
# input registers by BURBOT_SRAM_CLOCK_LEAD at the fast corner, which meets
# most of its hold without buffers and gives the read path that time.
set lead $::env(BURBOT_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]
foreach item $::sram_clock_pins {
  lassign $item iterm original
  set name [[$iterm getInst] getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set leaves {}
  set latencies {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set latency [clock_arrival $pin fast]
    if {$latency ne "" && [string match */CLK [get_full_name $pin]]} {
      lappend leaves $pin
      lappend latencies $latency
    }
  }
  set tap $original
  if {[llength $leaves]} {
    set target [expr {[mean $latencies] - $lead}]
    foreach leaf $leaves {
      set net [get_nets -of_objects $leaf]
      set found ""
      while {$found eq ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[string map {\\ {}} [get_full_name $net]] eq [string map {\\ {}} $original]} {
          set found [get_full_name $net]
        } elseif {$driver eq "" || ![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
          break
        }
        set latency [clock_arrival $driver fast]
        if {$latency ne "" && $latency <= $target} {
          set found [get_full_name $net]
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if {$found ne ""} {
        set tap $found
        break
      }
    }
  }
  $iterm connect [$block findNet $tap]
  puts "post_cts.tcl: $name clock on $tap"
}
estimate_parasitics -placement

# AXI CLOCK BALANCE
# axi_clk reaches its few registers far earlier than core_clk reaches the
# registers that talk to them. Buffers at its root delay it to the core
# clock's mean arrival at those registers, at the slow corner.
set axi_registers [all_registers -clock axi_clk -edge_triggered -cells]
set axi_data [get_pins -of_objects $axi_registers -filter "direction == input"]
set axi_outputs [get_pins -of_objects $axi_registers -filter "direction == output"]
set axi_names [lmap cell $axi_registers { get_full_name $cell }]
set crossing {}
foreach pin [concat [get_fanout -from $axi_outputs -endpoints_only] [get_fanin -to $axi_data -startpoints_only]] {
  if {![string match */* [get_full_name $pin]]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni $axi_names && [clock_pin $cell] ne ""} {
    dict set crossing [get_full_name $cell] [clock_pin $cell]
  }
}
set core_latencies {}
foreach pin [dict values $crossing] {
  set latency [clock_arrival $pin slow]
  if {$latency ne ""} {
    lappend core_latencies $latency
  }
}
set axi_clock_pins [lmap cell $axi_registers { clock_pin $cell }]
set port [$block findBTerm axi_clk]
set box [$port getBBox]
set units [$block getDbUnitsPerMicron]
set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units) - 4}]]
for {set stage 0} {$stage < 40 && [llength $core_latencies]} {incr stage} {
  set axi_latency [mean [lmap pin $axi_clock_pins { clock_arrival $pin slow }]]
  set gap [expr {[mean $core_latencies] - $axi_latency}]
  puts [format "post_cts.tcl: axi_clk %.1f ps, core_clk at %d crossing registers %.1f ps" \
    $axi_latency [llength $core_latencies] [mean $core_latencies]]
  if {$gap < 10} {
    break
  }
  insert_buffer -net [get_nets -of_objects [get_ports axi_clk]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axi_clk_delay -net_name axi_clk_delay -location $location
  estimate_parasitics -placement
}

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BURBOT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
