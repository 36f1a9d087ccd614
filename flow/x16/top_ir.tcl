proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_ir: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting IR_THREADS]

# LIBRARIES AND DESIGN
# The typical corner, at which sign-off judges the drop.
foreach lib [setting IR_LIBS] {
  read_liberty $lib
}
read_db [setting IR_DATABASE]

# TRIAL GRID
# With IR_PDN_TCL the database's grid is replaced by that script's, to
# judge a change of the grid on a placed layout before the flow is redone.
if {[info exists ::env(IR_PDN_TCL)] && $::env(IR_PDN_TCL) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(IR_PDN_TCL)
  pdngen
  puts "top_ir: grid rebuilt by $::env(IR_PDN_TCL)"
}
source [setting IR_RC_TCL]
read_sdc [setting IR_SDC]
estimate_parasitics -placement

# POWER ESTIMATE
# The cells' activity is one global rate, chosen so that the cells of the
# top draw IR_LOGIC_MW, the estimate scaled from the 24-channel part's
# breakdown. Power is nearly linear in the rate, so two trial rates fix it.
# Macros are left out here and set below.
proc cell_power {} {
  with_output_to_variable text {report_power -digits 6}
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> power]} {
      error "top_ir: no $group line in the power report"
    }
    set total [expr {$total + $power * 1e3}]
  }
  return $total
}
set target [setting IR_LOGIC_MW]
set_power_activity -global -activity 0.1
set first [cell_power]
set_power_activity -global -activity 0.2
set second [cell_power]
set activity [expr {0.1 + 0.1 * ($target - $first) / ($second - $first)}]
# The clock pins alone can draw more than the aim, since every register is
# taken as clocked; the rate then stays at 0.02 and the report says so.
if {$activity < 0.02} {
  puts "top_ir: the cells draw more than IR_LOGIC_MW at any activity, 0.02 taken"
  set activity 0.02
}
set_power_activity -global -activity $activity
puts [format "top_ir: cells %.1f mW at activity 0.1, %.1f mW at 0.2, %.1f mW at %.4f (aim %.1f mW)" \
  $first $second [cell_power] $activity $target]

# MACROS
# Each SRAM draws the limits' 1.5 mW and its clock pin's share, and each
# engine its own estimate, all at the macro's supply pins.
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set env_name IR_MW_[string toupper $master]
  if {[info exists ::env($env_name)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env($env_name) * 1e-3}]
    set macro_mw [expr {$macro_mw + $::env($env_name)}]
  }
}
puts [format "top_ir: macros %.1f mW" $macro_mw]

# SOURCES
# The bumps of the sign-off configuration's power sources, one file per net.
set channel [open [setting IR_SOURCES]]
set text [read $channel]
close $channel
set supply [setting IR_SUPPLY]
set results {}
foreach net {VDD VSS} voltage [list $supply 0.0] {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
    error "top_ir: no sources for $net in [setting IR_SOURCES]"
  }
  set vsrc [file join [setting IR_DIR] $net.vsrc]
  set out [open $vsrc w]
  set count 0
  foreach {layer x y} [regsub -all {[\[\],"]} $points { }] {
    puts $out "$x, $y, 0.5, $voltage"
    incr count
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $voltage
  with_output_to_variable report [list analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file [file join [setting IR_DIR] $net.voltage.csv] -error_file [file join [setting IR_DIR] $net.errors.txt]]
  puts $report
  if {[regexp {Worstcase IR drop\s*:\s*(\S+)\s*(\S*)} $report -> drop unit]} {
    set millivolts [expr {$unit eq "V" || $unit eq "" ? $drop * 1e3 : $drop}]
    puts [format "top_ir: %s %d bumps, worst drop %.2f mV, %.2f%% of %.2f V" $net $count $millivolts \
      [expr {100.0 * $millivolts / ($supply * 1e3)}] $supply]
  } else {
    puts "top_ir: $net: no worst drop in the report"
  }
}
