# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BURBOT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
