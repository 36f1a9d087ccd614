set engine_scripts [file dirname [info script]]
set engine_flow [file dirname $engine_scripts]

# TEST MODE NET
source [file join $engine_flow test_mode_tree.tcl]

# SCAN ORDER BY CLOCK LEAF
source [file join $engine_flow scan_reorder.tcl]

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(BURBOT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
source [file join $engine_scripts engine_slvt.tcl]

# CLOCK WIRES
create_ndr -name clock_double -width *2 -spacing *2
assign_ndr -ndr clock_double -all_clocks

# LEGALIZE
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
