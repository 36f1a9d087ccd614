PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk

NUM_CORES ?= 4
FLOW_ARGS ?=
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))
FLOW_HOME ?= /opt/orfs/flow
BUILD = $(PROJECT_ROOT)/build

# SEVEN-METAL STACK
PLATFORM_DIR = $(BUILD)/platform/asap7_7m
STACK_STAMP = $(PLATFORM_DIR)/.stack_hash

# SOURCES
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SDC = $(PROJECT_ROOT)/constraints/burbot_dbf.sdc
KEEP_MODULES ?= dbf_reset_sync

# CELL SELECTION
# Every flop must have a scan twin, so DFFHQx4, the falling-edge and reset
# flops and the latches are barred. Scan flops come only from the scan
# script and clock gates only from the RTL. SLVT stays barred until its
# share is counted.
SLVT_DONT_USE ?= *_ASAP7_75t_SL
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* $(SLVT_DONT_USE)

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/burbot_dbf.v
SS_LIBS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LAYOUT
FLOW_WORK = $(BUILD)/flow
RESULTS = $(FLOW_WORK)/results/asap7/burbot_dbf/base
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(FLOW_ARGS)

.PHONY: FORCE all stack synth floorplan place cts route final versions clean-flow
all: final

# The stack script hashes the installed platform and itself on every call
# and rewrites the copy, and its stamp, only when that hash changes.
stack: $(STACK_STAMP)

$(STACK_STAMP): FORCE
	python3 $(PROJECT_ROOT)/flow/stack/build_stack.py --output $(PLATFORM_DIR)

FORCE:

# SRAM VIEWS
MACRO_VIEWS = $(BUILD)/platform/macro_views
MACRO_CORNER_LIBS = $(MACRO_VIEWS)/fakeram_256x64_slow.lib $(MACRO_VIEWS)/fakeram_256x64_fast.lib

$(MACRO_VIEWS)/fakeram_256x64_%.lib: $(STACK_STAMP)
	mkdir -p $(MACRO_VIEWS)
	sed '1s/^library(fakeram_256x64)/library(fakeram_256x64_$*)/' $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib > $@
	grep -q '^library(fakeram_256x64_$*)' $@

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(STACK_STAMP)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=burbot_dbf SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC=$(SDC) \
	SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS='$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	SYNTH_OUTPUT=$(NETLIST).partial SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_KEEP_MODULES='$(KEEP_MODULES)' \
	$(PIN) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $(NETLIST).partial $(NETLIST)

# The flow is told (-o) that the netlist and constraints it starts from are
# current, or it would synthesize again. Both are refreshed here only when
# their content changes, and a stage whose own inputs are newer than its
# database is deleted, so that the flow redoes it and every later stage.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

STAGE_INPUTS = \
  1_synth:$(RESULTS)/1_2_yosys.v 1_synth:$(RESULTS)/1_2_yosys.sdc 1_synth:$(STACK_STAMP) \
  2_1_floorplan:$(PROJECT_ROOT)/flow/config.mk 2_1_floorplan:$(PROJECT_ROOT)/flow/scan_swap.tcl \
  2_1_floorplan:$(PROJECT_ROOT)/flow/pins.tcl 2_2_floorplan_macro:$(PROJECT_ROOT)/flow/floorplan.tcl \
  2_4_floorplan_pdn:$(PROJECT_ROOT)/flow/pdn.tcl 3_1_place_gp_skip_io:$(PROJECT_ROOT)/flow/scan_stitch.tcl \
  4_1_cts:$(PROJECT_ROOT)/flow/post_cts.tcl

.PHONY: flow-inputs
flow-inputs: $(STACK_STAMP) $(MACRO_CORNER_LIBS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@for pair in $(STAGE_INPUTS); do \
	  stage=$${pair%%:*}; input=$${pair#*:}; database=$(RESULTS)/$$stage.odb; \
	  if [ -e $$database ] && [ -e $$input ] && [ $$input -nt $$database ]; then \
	    echo "$$input changed, redoing from $$stage"; rm -f $$database; \
	  fi; \
	done

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place

cts: flow-inputs
	$(ORFS) cts

route: flow-inputs
	$(ORFS) route

final: flow-inputs
	$(ORFS) finish

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_WORK)
