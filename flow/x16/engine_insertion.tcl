proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "engine_insertion: $name is not set"
  }
  return $::env($name)
}

set corner [setting MODEL_CORNER]
foreach lib [setting MODEL_LIBS] {
  read_liberty $lib
}
read_db [setting MODEL_DATABASE]
set clock_tree_built 1
set SIGNOFF_MODE func
read_sdc [setting MODEL_SDC]
set_propagated_clock [all_clocks]
read_spef [setting MODEL_SPEF]

# Latency of each register's rising clock edge, midway between early and
# late, in ps
set latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend latencies [expr {($early + $late) / 2.0}]
  }
}
if {![llength $latencies]} {
  error "engine_insertion: no register clock pin has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
puts [format "insertion %s mean %.1f ps min %.1f ps max %.1f ps registers %d" $corner $mean \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
