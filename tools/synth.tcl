proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS]
set stages [setting SYNTH_STAGES]
file mkdir $reports [file dirname $output]

set_thread_count [setting SYNTH_THREADS]

# LIBRARIES
# Standard cells first, since the first file sets the units, then the macros.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_LEFS]

# DESIGN RULES
# Registers keep their source names and polarity so that the equivalence and
# RTL checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# HIERARCHY
# The reset synchronizer stays a module of its own, so that its test bypass
# is a separate gate that case analysis on test_mode can shut, instead of
# being merged into the logic that the reset feeds.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# SOURCES
# Design defines (NAME=VALUE) and modules kept as black boxes, which a top
# over hardened blocks gives; both are empty for a flat part.
set rtl_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend rtl_options -define $define }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $module }
}
read_rtl -top $top -unit_per_file {*}$rtl_options {*}[setting SYNTH_RTL]
link_design $top
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# LAYOUT ESTIMATE
# Port budgets count from the mean clock arrival at the port registers once
# the tree is built, so the tree's insertion delay cancels on port paths.
# Left in the estimate, it made every port path look 150 ps late and the
# whole clock was relaxed around them.
set_layout_estimate -figures {latency 0}

# SYNTHESIS
synthesize -stages $stages
write_netlist $output

# REPORTS
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
report_results > $reports/results.rpt
report_memories > $reports/memories.rpt
report_checks -path_count 20 -format full > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
