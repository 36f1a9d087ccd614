# ENGINE INSERTION DELAYS
# Each engine's final build gives the mean delay from its clock pin to its
# registers at SS and FF, committed with its views
# (views/x16/<engine>/insertion.txt). Where an engine has not given it yet,
# the default stands in at SS and 65% of it at FF, and the run says so.
proc engine_insertion {master} {
  set engine [string map {dbf_ {}} $master]
  foreach path $::env(X16_ENGINE_INSERTION_FILES) {
    if {[file tail [file dirname $path]] ne $engine || ![file exists $path]} {
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp -line {^ss mean ([-0-9.]+) ps} $text -> slow] && [regexp -line {^ff mean ([-0-9.]+) ps} $text -> fast]} {
      puts "top_engine_clock: $master insertion $slow ps at SS, $fast ps at FF, from $path"
      return [list $slow $fast]
    }
    error "top_engine_clock: $path holds no ss and ff mean"
  }
  set slow $::env(X16_ENGINE_INSERTION_DEFAULT)
  set fast [expr {0.65 * $slow}]
  puts "top_engine_clock: $master has no insertion delay yet, $slow ps at SS and $fast ps at FF assumed"
  return [list $slow $fast]
}

# Window registers at an engine: the registers behind its inputs and those
# after its outputs.
proc engine_window_clock_pins {name} {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set pins {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set pin_name [get_full_name $pin]
    if {![string match */* $pin_name] || [string match "$name/*" $pin_name]} {
      continue
    }
    set register [get_cells -of_objects $pin]
    set clock [clock_pin $register]
    if {$clock ne ""} {
      dict set pins [get_full_name $register] $clock
    }
  }
  dict values $pins
}

# ENGINE CLOCK TAPS
# Each engine's clock pin is driven by a buffer of its own, hung on a tap of
# the ungated core_clk tree so that the pin leads the mean arrival at the
# engine's window registers by the engine's insertion delay at SS. Where the
# tap is far from the pin, a second buffer drives the wire's last part. Two
# further passes move the buffer to another tap by what the buffers and the
# wire added.
# Both buffers are SLVT, as are the engine's own tree cells, so that the
# lead scales with the engine's insertion delay between SS and FF. LVT
# buffers left it 8 to 11 ps apart between the corners in the first pass.
# The ideal latency that placement gave each engine's clock pin is taken
# off, so that the pin's arrival is the tree's own.
foreach item $::engine_clock_pins {
  unset_clock_latency -clock core_clk [get_pins [lindex $item 2]/clk]
}

set engine_lead_cell BUFx12f_ASAP7_75t_SL
set engine_block [ord::get_db_block]
set engine_units [$engine_block getDbUnitsPerMicron]
set engine_taps [free_tree_taps $engine_block core_clk]
set engine_tap_arrival [dict create]
set engine_reach 60.0
set engines [dict create]
foreach item $::engine_clock_pins {
  lassign $item iterm original name
  set master [[[$iterm getInst] getMaster] getName]
  lassign [engine_insertion $master] insertion_slow insertion_fast
  set latencies {}
  set fast_latencies {}
  foreach pin [engine_window_clock_pins $name] {
    set latency [clock_arrival $pin slow]
    if {$latency ne ""} {
      lappend latencies $latency
      lappend fast_latencies [clock_arrival $pin fast]
    }
  }
  if {![llength $latencies]} {
    error "top_engine_clock: no clocked window register found at $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yMax]
  }
  dict set engines $name [dict create iterm $iterm original $original x $x y $y \
    window [mean $latencies] window_fast [mean [lsearch -all -inline -not $fast_latencies {}]] \
    insertion $insertion_slow insertion_fast $insertion_fast \
    target [expr {[mean $latencies] - $insertion_slow}] delay 30.0 registers [llength $latencies]]
}

proc engine_choose_tap {engine} {
  upvar engine_taps taps engine_tap_arrival tap_arrival engine_units units
  set best ""
  set best_cost ""
  foreach item $taps {
    lassign $item net sink
    set box [$sink getBBox]
    set distance [expr {(abs([$box xCenter] - [dict get $engine x]) + abs([$box yCenter] - [dict get $engine y])) / double($units)}]
    set sink_name [$sink getName]
    if {![dict exists $tap_arrival $sink_name]} {
      dict set tap_arrival $sink_name [clock_arrival [pin_of [get_cells $sink_name] A] slow]
    }
    set arrival [dict get $tap_arrival $sink_name]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + [dict get $engine delay] - [dict get $engine target])}]
    set cost [expr {$error + 0.1 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $net $sink_name $distance]
      set best_cost $cost
    }
  }
  return $best
}

proc engine_pin_arrival {name corner} {
  clock_arrival [pin_of [get_cells $name] clk] $corner
}

foreach pass {first second third} {
  dict for {name engine} $engines {
    set iterm [dict get $engine iterm]
    if {$pass ne "first"} {
      set arrival [dict get $engine arrival]
      if {abs([dict get $engine target] - $arrival) <= 5} {
        continue
      }
      dict set engine delay [expr {$arrival - [dict get $engine_tap_arrival [dict get $engine sink]]}]
    }
    lassign [engine_choose_tap $engine] tap sink distance
    set sink_box [[$engine_block findInst $sink] getBBox]
    if {$pass eq "first"} {
      $iterm connect $tap
      set location [list [expr {[$sink_box xCenter] / double($engine_units)}] [expr {[$sink_box yCenter] / double($engine_units)}]]
      insert_buffer -net [get_nets [$tap getName]] -load_pins [pin_of [get_cells $name] clk] \
        -buffer_cell $engine_lead_cell -buffer_name engine_clock -net_name engine_clock -location $location
      dict set engine buffer [[[$iterm getNet] getFirstOutput] getInst]
      set pin_location [list [expr {[dict get $engine x] / double($engine_units)}] [expr {[dict get $engine y] / double($engine_units) + 2.0}]]
      insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [pin_of [get_cells $name] clk] \
        -buffer_cell $engine_lead_cell -buffer_name engine_clock_pin -net_name engine_clock_pin -location $pin_location
      dict set engine repeater [[[$iterm getNet] getFirstOutput] getInst]
    } else {
      set input [[dict get $engine buffer] findITerm A]
      $input disconnect
      $input connect $tap
      [dict get $engine buffer] setLocation [$sink_box xMin] [$sink_box yMin]
    }
    dict set engine tap $tap
    dict set engine sink $sink
    dict set engines $name $engine
  }
  estimate_parasitics -placement
  dict for {name engine} $engines {
    dict set engines $name arrival [engine_pin_arrival $name slow]
  }
}

# Both buffers stay as placed, so that repair keeps the leads.
dict for {name engine} $engines {
  [dict get $engine buffer] setDoNotTouch 1
  [dict get $engine repeater] setDoNotTouch 1
  set lead_slow [expr {[dict get $engine window] - [engine_pin_arrival $name slow]}]
  set lead_fast [expr {[dict get $engine window_fast] - [engine_pin_arrival $name fast]}]
  puts [format "top_engine_clock: %s clock by %s from %s, %d window registers at %.1f ps (SS), lead %.1f ps at SS against %.1f, %.1f ps at FF against %.1f" \
    $name [[dict get $engine buffer] getName] [[dict get $engine tap] getName] [dict get $engine registers] \
    [dict get $engine window] $lead_slow [dict get $engine insertion] $lead_fast [dict get $engine insertion_fast]]
}
