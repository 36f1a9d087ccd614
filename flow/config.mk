PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# DESIGN
export DESIGN_NAME = burbot_dbf
export DESIGN_NICKNAME = burbot_dbf
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7m

# LIBRARIES
# LVT comes first, so flops, ties and fill are LVT. SLVT is
# loaded but barred by the dont-use list until its share is counted.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The SRAM has a typical view only. It stands in at both corners, and the
# constraints derate it by 10%. Each corner gets a copy under its own
# library name, since the timer reads a library name only once.
MACRO_VIEWS = $(PROJECT_ROOT)/build/platform/macro_views
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/fakeram_256x64_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeram_256x64_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeram_256x64_fast.lib

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/burbot_dbf.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/burbot_dbf.sdc

# FLOORPLAN
export DIE_AREA = 0 0 340 212
export CORE_AREA = 1.08 1.08 338.92 210.92
export MACRO_PLACE_HALO = 4 4
export MACRO_PLACEMENT_TCL = $(wildcard $(FLOW_SCRIPTS)/floorplan.tcl)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export IO_CONSTRAINTS = $(wildcard $(FLOW_SCRIPTS)/pins.tcl)
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_SCRIPTS)/scan_swap.tcl)
export PDN_TCL = $(or $(wildcard $(FLOW_SCRIPTS)/pdn.tcl),$(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl)

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(wildcard $(FLOW_SCRIPTS)/scan_stitch.tcl)

# CLOCK TREE
# The clock pins of the SRAMs' gates join the register tree after it is
# built, this many ps ahead of the SRAMs' input registers at the fast corner.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
# The tree builder picks the library of its cells by itself, and moved from
# SLVT to RVT between two netlists that differ by 36 clock gates, which took
# the insertion delay from 289 to 457 ps at the slow corner. It is held to
# the SLVT buffers. Options that only the installed router takes come from
# tools/ (ROUTER_CTS_ARGS).
export CTS_ARGS = -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 $(ROUTER_CTS_ARGS)
export BURBOT_SRAM_CLOCK_LEAD = 45

# Repair waits for the constraints to be read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export BURBOT_SDC = $(SDC_FILE)
# Hold is repaired with 5 ps beyond the constraints' own 8 ps uncertainty.
# At 15 ps the repair placed 38,000 to 54,000 buffers, mostly on scan links.
export HOLD_SLACK_MARGIN = 5
# Setup is repaired 10 ps beyond the constraints, because sign-off's own
# extraction read up to 3 ps worse than the flow's final report.
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing may end with overflow where no gcell edge is short of free
# tracks. It stops on a crowded cut across the die even then, and at 3,612
# tracks of overflow it stopped where an earlier netlist with 111,066
# tracks had passed and routed without a violation. Router violations are
# still held to none by the flow gate and sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
