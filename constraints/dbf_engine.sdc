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

set sample_inputs [get_ports {edge_p[*] edge_q[*]}]
set record_inputs [get_ports {edge_valid edge_chroma[*] edge_pass[*] edge_bs[*] edge_tc0[*] edge_alpha[*] edge_beta[*]}]
set result_outputs [get_ports {result_p[*] result_q[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

# BOUNDARY BUDGETS
# The designers' split of the released part's read-select and write-select
# paths, as derived in the record "Engine boundary budgets from the Release
# 1.1 layout" (section Proposal). The top's read select gets 300 ps ahead
# of the sample inputs and its record repeaters 225 ps, and its write select
# takes 400 ps behind the results. Shift mode times every port at 4 ns.
if {$mode eq "shift"} {
  set sample_max 4000
  set sample_min 0
  set record_max 4000
  set record_min 0
  set result_max 4000
  set result_min 0
  set reset_max 4000
  set test_max 4000
} else {
  set sample_max 300
  set sample_min 10
  set record_max 225
  set record_min 10
  set result_max 400
  set result_min 0
  set reset_max [expr {$core_period / 2.0}]
  set test_max [expr {$core_period / 2.0}]
}
if {$mode eq "flow"} {
  # Flow only: shift mode holds the inputs from 0 ps, 10 ps earlier than
  # the functional budgets, so hold repair works to that minimum.
  set sample_min 0
  set record_min 0
}

# READ STAGE
set_input_delay {*}$core -max $sample_max $sample_inputs
set_input_delay {*}$core -min $sample_min $sample_inputs
set_input_delay {*}$core -max $record_max $record_inputs
set_input_delay {*}$core -min $record_min $record_inputs

# RESULT STAGE
set_output_delay {*}$core -max $result_max $result_outputs
set_output_delay {*}$core -min $result_min $result_outputs

# RESET
# rst comes from a register of the top behind its synchronizer, so it is
# timed as data in every mode.
set_input_delay {*}$core -max $reset_max [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports rst]

# TEST PORTS
if {$mode eq "flow"} {
  # Flow only: scan_en changes between shift and capture, never at speed,
  # and sign-off times it in shift mode at 4 ns.
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core -max $test_max $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_max [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
