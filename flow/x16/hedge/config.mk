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
# The engine takes the middle band's outline that the top plans for it,
# 99.36 x 64.8 um (6,439 um2), and its synthesized cells (3,806 um2) fill
# 59.1% of it. The core is inset 1.08 um, 97.2 x 62.64 um (6,089 um2), or
# 1,800 sites of 0.054 um by 232 rows of 0.27 um.
export DIE_AREA = 0 0 99.36 64.8
export CORE_AREA = 1.08 1.08 98.28 63.72
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(ENGINE_SCRIPTS)/engine_pins.tcl
export PDN_TCL = $(ENGINE_SCRIPTS)/engine_pdn.tcl
# M5 straps as width, spacing, pitch and offset (um), shared by the grid and
# the pins, which stand between the straps on the north and south edges.
export ENGINE_M5_STRAPS = 0.408 0.072 5.4 2.7
# Signal pins per edge in track pitches of their layer, at least. The west
# edge takes 717 pins on every M4 track (0.048 um), the east edge 512 on
# every second M4 track, and the north and south edges 512 each on every
# second M5 track between the straps.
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
# Signals stay on M2 to M5, and M6 holds only the supply straps, so that
# the top routes across the engine on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SCRIPTS)/engine_post_grt.tcl
