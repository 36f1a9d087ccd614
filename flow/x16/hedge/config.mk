PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
ENGINE_SCRIPTS = $(PROJECT_ROOT)/flow/x16

# DESIGN
export DESIGN_NAME = dbf_hedge
export DESIGN_NICKNAME = dbf_hedge
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7m

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/x16/hedge/synth/dbf_hedge.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_engine.sdc

# FLOORPLAN
# The die holds the synthesized cells (3,804 um2) at 60% and stands 91.26 um
# tall, inside the top's middle band. The core is 1,260 sites by 330 rows.
export DIE_AREA = 0 0 70.2 91.26
export CORE_AREA = 1.08 1.08 69.12 90.18
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(ENGINE_SCRIPTS)/engine_pins.tcl
export PDN_TCL = $(ENGINE_SCRIPTS)/engine_pdn.tcl
# M5 straps as width, spacing, pitch and offset (um), shared by the grid and
# the pins, which stand between the straps on the north and south edges.
export ENGINE_M5_STRAPS = 0.408 0.072 5.4 2.7
# Signal pins per edge in track pitches of their layer, at least
export ENGINE_PIN_TRACKS = 2

# PLACEMENT
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_SCRIPTS)/engine_stitch.tcl
export BURBOT_SCAN_CHAINS = 4

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CTS_ARGS = -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_SCRIPTS)/engine_post_cts.tcl
export BURBOT_SDC = $(SDC_FILE)
# Repair's SLVT is taken back to this share of the logic cells, below the
# specification's 25%, so that later repair has room.
export ENGINE_SLVT_TARGET = 20
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
# M7 stays free over the engine for the top's straps and wires.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SCRIPTS)/engine_post_grt.tcl
