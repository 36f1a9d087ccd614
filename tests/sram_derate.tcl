foreach name {SRAM_DERATE_NETLIST SRAM_DERATE_SDC SRAM_DERATE_SLOW_LIBS SRAM_DERATE_FAST_LIBS SRAM_DERATE_MODE SRAM_DERATE_FACTOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_derate: $name is not set"
    exit 1
  }
}
set mode $::env(SRAM_DERATE_MODE)
set factor $::env(SRAM_DERATE_FACTOR)

# LIBRARIES
define_corners slow fast
foreach lib $::env(SRAM_DERATE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SRAM_DERATE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(SRAM_DERATE_NETLIST)
link_design burbot_dbf

# CONSTRAINTS
# The constraints take the flow's mode when no mode variable is set.
unset -nocomplain ::env(SIGNOFF_MODE)
if {$mode ne "flow"} {
  set ::SIGNOFF_MODE $mode
}
read_sdc $::env(SRAM_DERATE_SDC)

# CHECK VALUES
proc check_value {pin corner delay} {
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -path_delay $delay -corner $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value]} {
    puts "sram_derate: no library check in the $corner $delay report to $pin"
    puts $text
    exit 1
  }
  return [expr {abs($value)}]
}

set pins {sram/addr_in[0] sram/we_in sram/ce_in sram/wd_in[0]}
set cases {}
foreach pin $pins {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      lappend cases [list $pin $corner $check $delay]
    }
  }
}

foreach case $cases {
  lassign $case pin corner check delay
  dict set constrained $case [check_value $pin $corner $delay]
}

# The typical view's own values, with every derate removed
unset_timing_derate
foreach case $cases {
  lassign $case pin corner check delay
  dict set library $case [check_value $pin $corner $delay]
}

# COMPARISON
set failed 0
foreach case $cases {
  lassign $case pin corner check delay
  set typical [dict get $library $case]
  set derated [dict get $constrained $case]
  if {$typical <= 0} {
    puts "sram_derate: $mode $corner $check $pin has no library check"
    incr failed
    continue
  }
  set ratio [expr {$derated / $typical}]
  set verdict [expr {$ratio >= $factor - 0.001 ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failed
  }
  puts [format "sram_derate: %s %s %s %s library %.3f ps constrained %.3f ps ratio %.3f %s" \
    $mode $corner $check $pin $typical $derated $ratio $verdict]
}
puts "sram_derate: mode $mode, [expr {[llength $cases] - $failed}] of [llength $cases] checks widened by at least $factor"
exit [expr {$failed > 0}]
