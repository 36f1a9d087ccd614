# The floorplan's timing repair runs before the flow applies its dont-use
# list, and would otherwise bring in barred SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)
