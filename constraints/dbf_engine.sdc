# Sign-off reads this file in mode func or shift. The layout flow leaves
# SIGNOFF_MODE unset and gets mode flow: func timing with scan_en free, so
# that scan shift paths are repaired for hold alongside the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "dbf_engine.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 712
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {$tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# MODE
if {$mode eq "func"} {
  # Functional mode: scan muxes select data.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func flow}} {
  # Functional mode: clock gates work normally.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: clock gates open.
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set read_inputs [get_ports {edge_valid edge_chroma edge_pass[*] edge_bs[*] edge_tc0[*] edge_alpha[*] edge_beta[*] edge_p[*] edge_q[*]}]
set result_outputs [get_ports {result_p[*] result_q[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

# The read budget is what the top's read select leaves of the cycle ahead
# of the engine's read registers, and the result budget is what its write
# select needs behind the result registers. Both count from the mean clock
# arrival at the engine's registers.
if {$mode eq "shift"} {
  lassign {4000 4000 4000 4000} read result reset test
} else {
  lassign [list 400 380 [expr {$core_period / 2.0}] [expr {$core_period / 2.0}]] read result reset test
}

# READ STAGE
set_input_delay {*}$core -max $read $read_inputs
set_input_delay {*}$core -min 0 $read_inputs

# RESULT STAGE
set_output_delay {*}$core -max $result $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# RESET
# rst comes from a register of the top behind its synchronizer, so it is
# timed as data in every mode.
set_input_delay {*}$core -max $reset [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# TEST PORTS
if {$mode eq "flow"} {
  # Flow only: scan_en changes between shift and capture, never at speed,
  # and sign-off times it in shift mode at 4 ns.
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core -max $test $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
