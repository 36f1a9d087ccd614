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
  error "burbot_dbf.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 712
  set axi_period 1424
}

# axi_clk is core_clk divided by two outside the block with rising edges
# aligned, so the two are timed together as synchronous clocks.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]
if {$tree_built} {
  set_propagated_clock [get_clocks {core_clk axi_clk}]
}

# MODE
if {$mode eq "func"} {
  # Functional mode: scan muxes select data.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func flow}} {
  # Functional mode: clock gates and reset synchronizers work normally. The
  # flow holds it too, because the bypass makes the reset pins and test_mode
  # drive every ready and valid output combinationally, port to port, which
  # no single cycle can meet and no sign-off mode times at speed.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: clock gates open and reset synchronizers bypassed.
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, used at both corners with a wider derate
# on its delays and its setup and hold checks. The timer scales hold checks by
# the early factor, so that factor is 1.10 for checks to widen them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

set sample_inputs [get_ports {smp_in_data[*] smp_in_sof smp_in_frame[*] smp_in_valid}]
set parameter_inputs [get_ports {prm_in_data[*] prm_in_valid}]
set filtered_outputs [get_ports {flt_out_data[*] flt_out_layer flt_out_kind[*] flt_out_mbx[*] flt_out_mby[*] flt_out_frame[*] flt_out_valid}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

# Shift mode gives every port the same 4 ns on its own clock. Functional
# budgets count from the mean clock arrival at the port registers.
if {$mode eq "shift"} {
  lassign {4000 4000 4000 4000 4000 4000 4000} sample parameter filtered register test core_reset axi_reset
} else {
  lassign [list 463 285 320 712 [expr {$core_period / 2.0}] [expr {$core_period / 2.0}] [expr {$axi_period / 2.0}]] \
    sample parameter filtered register test core_reset axi_reset
}

# SAMPLE INPUT
set_input_delay {*}$core -max $sample $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max $sample [get_ports smp_in_ready]
set_output_delay {*}$core -min 0 [get_ports smp_in_ready]

# PARAMETER INPUT
set_input_delay {*}$core -max $parameter $parameter_inputs
set_input_delay {*}$core -min 0 $parameter_inputs
set_output_delay {*}$core -max $parameter [get_ports prm_in_ready]
set_output_delay {*}$core -min 0 [get_ports prm_in_ready]

# FILTERED OUTPUT
set_output_delay {*}$core -max $filtered $filtered_outputs
set_output_delay {*}$core -min 0 $filtered_outputs
set_input_delay {*}$core -max $filtered [get_ports flt_out_ready]
set_input_delay {*}$core -min 0 [get_ports flt_out_ready]

# AXI4-LITE
set_input_delay {*}$axi -max $register $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $register $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST PORTS
# scan_en is left free in the flow only so that shift paths get hold repair.
if {$mode eq "flow"} {
  # Flow only: scan_en changes between shift and capture, never at speed,
  # and sign-off times it in shift mode at 4 ns.
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core -max $test $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# In functional mode the pins are bounded by a maximum delay that ignores
# clock latency, so their delay counts from the ideal edge. Counted from the
# tree's mean arrival, the latency would be charged twice.
if {$mode in {shift flow}} {
  set core_reset_clock $core
  set axi_reset_clock $axi
} else {
  set core_reset_clock {-clock core_clk}
  set axi_reset_clock {-clock axi_clk}
}
set_input_delay {*}$core_reset_clock -max $core_reset [get_ports core_rst_n]
set_input_delay {*}$core_reset_clock -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi_reset_clock -max $axi_reset [get_ports axi_rst_n]
set_input_delay {*}$axi_reset_clock -min 0 [get_ports axi_rst_n]

# Outside shift mode each reset pin is asynchronous and meets a two-flop
# synchronizer without a clear. In shift mode the synchronizers are bypassed
# and the pins are timed as data.
# The flow times the pins as ordinary inputs at the mean arrival, as shift
# mode does, so that repair meets shift mode's hold check on them.
if {$mode eq "func"} {
  # Asynchronous pin: setup keeps a bound of one period, which with the
  # half-period input delay leaves the usual port budget to the first stage.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
  # Asynchronous pin: the first stage may go metastable, so hold means nothing.
  set_false_path -hold -from [get_ports core_rst_n]
  # Asynchronous pin: bounded to one period as core_rst_n.
  set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
  # Asynchronous pin: no hold check into its synchronizer, as core_rst_n.
  set_false_path -hold -from [get_ports axi_rst_n]
}
