PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
X16_TOP_SCRIPTS = $(PROJECT_ROOT)/flow/x16
X16_TOP_BUILD = $(PROJECT_ROOT)/build/x16/top

# DESIGN
export DESIGN_NAME = burbot_dbf
export DESIGN_NICKNAME = burbot_dbf
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7m

# LIBRARIES
# As the 24-channel part, with the two engines' views beside the SRAM. The
# make include passes the engine views, early or final.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
X16_TOP_ENGINE_LEFS ?= $(PROJECT_ROOT)/views/x16/dbf_vedge.lef $(PROJECT_ROOT)/views/x16/dbf_hedge.lef
X16_TOP_ENGINE_SLOW_LIBS ?= $(PROJECT_ROOT)/views/x16/dbf_vedge_ss.lib $(PROJECT_ROOT)/views/x16/dbf_hedge_ss.lib
X16_TOP_ENGINE_FAST_LIBS ?= $(PROJECT_ROOT)/views/x16/dbf_vedge_ff.lib $(PROJECT_ROOT)/views/x16/dbf_hedge_ff.lib
X16_TOP_ENGINE_GDS ?=
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(X16_TOP_ENGINE_LEFS)

MACRO_VIEWS = $(PROJECT_ROOT)/build/platform/macro_views
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/fakeram_256x64_slow.lib $(X16_TOP_ENGINE_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeram_256x64_slow.lib $(X16_TOP_ENGINE_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeram_256x64_fast.lib $(X16_TOP_ENGINE_FAST_LIBS)

# The flow's own merge takes the engines' GDS once they exist; on early
# views the engines stay empty in it.
export ADDITIONAL_GDS = $(X16_TOP_ENGINE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(X16_TOP_ENGINE_GDS),,|dbf_vedge|dbf_hedge)

# SYNTHESIS
X16_TOP_NETLIST ?= $(X16_TOP_BUILD)/synth/burbot_dbf.v
export SYNTH_NETLIST_FILES = $(X16_TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/burbot_dbf.sdc

# FLOORPLAN
# 1.6:1 at 60% of the first synthesis of all three levels (48,218 um2 of
# cells and SRAMs over a core of 359.84 x 223.84 um).
export DIE_AREA = 0 0 362 226
export CORE_AREA = 1.08 1.08 360.92 224.92
export MACRO_PLACE_HALO = 4 4
export MACRO_PLACEMENT_TCL = $(X16_TOP_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(X16_TOP_SCRIPTS)/top_post_floorplan.tcl
export PDN_TCL = $(X16_TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(X16_TOP_SCRIPTS)/top_post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(X16_TOP_SCRIPTS)/top_scan_stitch.tcl

# Flops on each engine chain, for balancing the top chains that start with
# one: the lengths committed with the final views, else the figure below.
export X16_ENGINE_CHAIN_FLOPS ?= 624
X16_ENGINE_CHAIN_FILES ?= $(PROJECT_ROOT)/views/x16/vedge/scan_chains.csv $(PROJECT_ROOT)/views/x16/hedge/scan_chains.csv
export X16_ENGINE_CHAIN_FILES

# CLOCK TREE
# As the 24-channel part. The engines' clock pins are taken off the clock
# with the SRAM gates and hung on the tree after it is built, each ahead of
# the window registers by its engine's insertion delay.
export PRE_CTS_TCL = $(X16_TOP_SCRIPTS)/top_cts.tcl
export CTS_ARGS = -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 $(ROUTER_CTS_ARGS)
export BURBOT_SRAM_CLOCK_LEAD = 45
# top_gate_clone.tcl copies register clock gates by place before the tree
# where X16_GATE_CLONE_SPAN (um) and X16_GATE_CLONE_MIN_SINKS are set. They
# are unset: equivalence of the netlist with the copies was not proven.
# top_gate_place.tcl moves register clock gates to their registers' median
# place before the tree where X16_GATE_PLACE_DISTANCE (um) is set. It is
# unset: on r25's placement the routed top read -124.5 ps, but the ECO stage
# ended at -217.0 ps against -108.1 ps without the moves (record r28).
X16_ENGINE_INSERTION_FILES ?= $(PROJECT_ROOT)/views/x16/vedge/insertion.txt $(PROJECT_ROOT)/views/x16/hedge/insertion.txt
export X16_ENGINE_INSERTION_FILES
export X16_ENGINE_INSERTION_DEFAULT ?= 150

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(X16_TOP_SCRIPTS)/top_post_cts.tcl
export BURBOT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ROUTE
# The global route still exceeds its adjusted capacity (the platform keeps
# a quarter of each layer back), though every crowded gcell edge has free
# tracks, so it is finished with the congestion left in. Detailed routing
# is capped at 30 rounds; the hook saves the routed database before the
# flow's own check for open nets, so that a route left unfinished reaches
# sign-off with its violations rather than stopping the build.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
export POST_DETAIL_ROUTE_TCL = $(X16_TOP_SCRIPTS)/top_post_route.tcl
