# ENGINE CLOCK LEADS ON THE EXTRACTED LAYOUT
# The tree step sets each engine's lead on placement estimates, and the
# routed wires move it. Here the lead is measured on the extracted wires at
# SS and FF against the engine's insertion delay at each corner, and the
# two SLVT lead buffers are resized to the pair that leaves the smallest
# error at the worse corner. The ECO round then routes the change. The
# error left is printed for the boundary budgets.
proc lead_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_eco_clock: $name is not set"
  }
  return $::env($name)
}

proc lead_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc lead_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

# Registers behind the engine's inputs and after its outputs
proc lead_window_pins {name} {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set pins [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set pin_name [get_full_name $pin]
    if {![string match */* $pin_name] || [string match "$name/*" $pin_name]} {
      continue
    }
    set register [get_cells -of_objects $pin]
    set clock [lead_clock_pin $register]
    if {$clock ne ""} {
      dict set pins [get_full_name $register] $clock
    }
  }
  dict values $pins
}

proc lead_mean {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [lead_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "top_eco_clock: no clocked window register"
  }
  expr {$sum / $count}
}

proc lead_insertion {master} {
  set engine [string map {dbf_ {}} $master]
  foreach path [lead_setting X16_ENGINE_INSERTION_FILES] {
    if {[file tail [file dirname $path]] ne $engine} {
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp -line {^ss mean ([-0-9.]+) ps} $text -> slow] && [regexp -line {^ff mean ([-0-9.]+) ps} $text -> fast]} {
      return [list $slow $fast]
    }
  }
  error "top_eco_clock: no insertion delay of $master"
}

# Lead less insertion delay at each corner, and the worse of the two
proc lead_error {clk window_slow window_fast insertion_slow insertion_fast} {
  set slow [expr {$window_slow - [lead_arrival $clk slow] - $insertion_slow}]
  set fast [expr {$window_fast - [lead_arrival $clk fast] - $insertion_fast}]
  list $slow $fast [expr {max(abs($slow), abs($fast))}]
}

# LEAD BUFFERS
# The buffer on the engine's clock pin and the one behind it on the tap.
set lead_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set lead_block [ord::get_db_block]
foreach inst [$lead_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match dbf_* $master]} {
    continue
  }
  set name [$inst getName]
  set clk [get_pins $name/clk]
  set pin_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set tap_buffer [[[[$pin_buffer findITerm A] getNet] getFirstOutput] getInst]
  foreach buffer [list $pin_buffer $tap_buffer] {
    if {![string match BUF*_ASAP7_75t_SL [[$buffer getMaster] getName]]} {
      error "top_eco_clock: $name's lead has [$buffer getName] ([[$buffer getMaster] getName]), not an SLVT buffer"
    }
  }
  lassign [lead_insertion $master] insertion_slow insertion_fast
  set window [lead_window_pins $name]
  set window_slow [lead_mean $window slow]
  set window_fast [lead_mean $window fast]

  # The tree step keeps both buffers from repair; they are freed while the
  # sizes are tried.
  $pin_buffer setDoNotTouch 0
  $tap_buffer setDoNotTouch 0
  set original [list [[$pin_buffer getMaster] getName] [[$tap_buffer getMaster] getName]]
  lassign [lead_error $clk $window_slow $window_fast $insertion_slow $insertion_fast] error_slow error_fast worst
  set best [list $worst $original $error_slow $error_fast]
  foreach pin_size $lead_sizes {
    foreach tap_size $lead_sizes {
      replace_cell [$pin_buffer getName] ${pin_size}_ASAP7_75t_SL
      replace_cell [$tap_buffer getName] ${tap_size}_ASAP7_75t_SL
      lassign [lead_error $clk $window_slow $window_fast $insertion_slow $insertion_fast] slow fast worst
      if {$worst < [lindex $best 0] - 0.5} {
        set best [list $worst [list ${pin_size}_ASAP7_75t_SL ${tap_size}_ASAP7_75t_SL] $slow $fast]
      }
    }
  }
  replace_cell [$pin_buffer getName] [lindex $original 0]
  replace_cell [$tap_buffer getName] [lindex $original 1]
  $pin_buffer setDoNotTouch 1
  $tap_buffer setDoNotTouch 1
  lassign $best worst chosen left_slow left_fast
  puts [format "top_eco_clock: %s lead error %+.1f ps at SS and %+.1f ps at FF with %s; %+.1f and %+.1f ps with %s" \
    $name $error_slow $error_fast [join $original /] $left_slow $left_fast [join $chosen /]]
  if {$chosen ne $original} {
    lappend ::eco_cell_swaps [$pin_buffer getName] [lindex $chosen 0] [$tap_buffer getName] [lindex $chosen 1]
  }
}
