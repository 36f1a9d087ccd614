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

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */$name [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

# Buffers of the ungated tree below a clock port whose input takes the edge
# uninverted, each with its input net. A pin hung beside one of them sees
# about the buffer's own input arrival.
proc free_tree_taps {block port} {
  set taps {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        set flip 1
      } else {
        continue
      }
      if {!$inverted} {
        lappend taps [list $net $inst]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $taps
}

# ENGINE CLOCK PINS
set x16_flow [file dirname [info script]]
source [file join $x16_flow top_engine_clock.tcl]

# SRAM CLOCK TAPS
# Each SRAM's clock gate is clocked by a buffer of its own beside a buffer of
# the ungated core_clk tree near the gate, on that buffer's input net. The
# tap is picked so that the SRAM's clock pin, behind the gate, leads the
# SRAM's own input registers by BURBOT_SRAM_CLOCK_LEAD at the fast corner,
# which meets most of its hold without buffers and gives the read path the
# time. The buffer drives the wire to the gate, since a wire of up to 90 um
# hung on the tree took its skew from 17 to 64 ps at the slow corner. Two
# further passes move the buffer to another tap by what the buffer, the wire
# and the gate added.
set lead $::env(BURBOT_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set taps [free_tree_taps $block core_clk]
set tap_arrival [dict create]
set srams {}

# The gate drives the SRAM's clock pin, which loads it as much as fifty
# flops. At the gate's own size that costs 40 ps at the fast corner, more
# than the taps near the north band can lead by.
set gate_master [[ord::get_db] findMaster ICGx5p33DC_ASAP7_75t_L]
foreach item $::sram_clock_pins {
  [[lindex $item 0] getInst] swapMaster $gate_master
}
foreach item $::sram_clock_pins {
  lassign $item iterm original name
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set latencies {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set latency [clock_arrival $pin fast]
    if {$latency ne "" && [string match */CLK [get_full_name $pin]]} {
      lappend latencies $latency
    }
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  dict set srams $name [dict create iterm $iterm original $original x $x y $y \
    target [expr {[llength $latencies] ? [mean $latencies] - $lead : ""}] delay 45.0]
}

proc choose_tap {sram} {
  upvar taps taps tap_arrival tap_arrival units units
  set best ""
  set best_cost ""
  set best_error ""
  foreach radius {30 60 90 150} {
    foreach item $taps {
      lassign $item net sink
      set box [$sink getBBox]
      set distance [expr {(abs([$box xCenter] - [dict get $sram x]) + abs([$box yCenter] - [dict get $sram y])) / double($units)}]
      if {$distance > $radius} {
        continue
      }
      set sink_name [$sink getName]
      if {![dict exists $tap_arrival $sink_name]} {
        dict set tap_arrival $sink_name [clock_arrival [pin_of [get_cells $sink_name] A] fast]
      }
      set arrival [dict get $tap_arrival $sink_name]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival + [dict get $sram delay] - [dict get $sram target])}]
      set cost [expr {$error + 0.1 * $distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $net $sink_name]
        set best_cost $cost
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= 8} {
      break
    }
  }
  return $best
}

proc sram_arrival {name} {
  return [clock_arrival [pin_of [get_cells $name] clk] fast]
}

foreach pass {first second third} {
  dict for {name sram} $srams {
    set iterm [dict get $sram iterm]
    if {[dict get $sram target] eq ""} {
      if {$pass eq "first"} {
        $iterm connect [$block findNet [dict get $sram original]]
        puts "post_cts.tcl: $name has no clocked inputs, back on [dict get $sram original]"
      }
      continue
    }
    if {$pass ne "first"} {
      set arrival [dict get $sram arrival]
      if {abs([dict get $sram target] - $arrival) <= 8} {
        continue
      }
      dict set sram delay [expr {$arrival - [dict get $tap_arrival [dict get $sram sink]]}]
    }
    lassign [choose_tap $sram] tap sink
    set sink_box [[$block findInst $sink] getBBox]
    if {$pass eq "first"} {
      $iterm connect $tap
      set location [list [expr {[$sink_box xCenter] / double($units)}] [expr {[$sink_box yCenter] / double($units)}]]
      insert_buffer -net [get_nets [$tap getName]] -load_pins [pin_of [get_cells [[$iterm getInst] getName]] CLK] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name sram_clock -net_name sram_clock -location $location
      dict set sram buffer [[[$iterm getNet] getFirstOutput] getInst]
    } else {
      set input [[dict get $sram buffer] findITerm A]
      $input disconnect
      $input connect $tap
      [dict get $sram buffer] setLocation [$sink_box xMin] [$sink_box yMin]
    }
    dict set sram tap $tap
    dict set sram sink $sink
    dict set srams $name $sram
  }
  estimate_parasitics -placement
  dict for {name sram} $srams {
    if {[dict get $sram target] ne ""} {
      dict set srams $name arrival [sram_arrival $name]
    }
  }
}
set leads {}
dict for {name sram} $srams {
  if {[dict get $sram target] ne ""} {
    set achieved [expr {[dict get $sram target] + $lead - [dict get $sram arrival]}]
    lappend leads $achieved
    puts [format "post_cts.tcl: %s clock by %s from %s, lead %.1f ps at the fast corner" \
      $name [[dict get $sram buffer] getName] [[dict get $sram tap] getName] $achieved]
  }
}
puts [format "post_cts.tcl: SRAM clock leads %.1f to %.1f ps at the fast corner, aim %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead]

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

# TEST MODE NET
source [file join $x16_flow top_test_mode_tree.tcl]

# SCAN ORDER BY CLOCK LEAF
# Neighbours on a chain that sit on different leaves of the tree differ in
# clock arrival by up to the skew bound, and each such link needs hold
# buffers. The chains are reordered by leaf before timing repair, those
# that start with an engine chain from the engine's scan output.
source [file join $x16_flow top_scan_reorder.tcl]

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BURBOT_SDC)
estimate_parasitics -placement

# PORT BUFFERS
# Setup repair after global routing took both the input buffer and the hold
# buffer off smp_in_data[284] in the first pass, leaving the port on a flop.
# Each cell that placement put on a signal port is kept as it is.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "top_post_cts: $port_buffers port buffers kept"

# TIMING REPAIR
repair_timing_helper

# CLOCK WIRES
# Leaf nets of the tree reach the registers on M2 and M3, where the router's
# wires read up to 16 ps more skew than the tree step's estimate. Every clock
# net is routed at twice the width and spacing.
create_ndr -name clock_double -width *2 -spacing *2
assign_ndr -ndr clock_double -all_clocks

# LEGALIZE
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
