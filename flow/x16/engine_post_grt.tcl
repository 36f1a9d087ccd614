# Repair on the global routes sizes every cell for slack, and took the SLVT
# share back up to 30%. The share is recovered again on the routed
# estimate. A swap keeps each cell's footprint, so the routes stand.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] engine_slvt.tcl]
