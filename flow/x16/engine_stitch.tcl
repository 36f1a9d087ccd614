# Every pin is placed with the floorplan, so the flow skips its first global
# placement. The stitch orders the chains by location, so that placement is
# made here, against the pins.
global_placement -density $::env(PLACE_DENSITY)

source [file join [file dirname [file dirname [info script]]] scan_stitch.tcl]
