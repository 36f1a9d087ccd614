# 96-CHANNEL PART, TOP LEVEL
# The top (module burbot_dbf at 16 lanes) holds the 36 SRAMs and everything
# but the two edge engines, which it places as hardened blocks. It builds in
# build/x16/top on the cores and threads below. The first routed pass was
# made at 8 threads, at which the layout repeats.
X16_TOP_CPUS ?= 4-11
X16_TOP_CORES ?= 8
X16_TOP_PIN = $(if $(X16_TOP_CPUS),taskset -c $(X16_TOP_CPUS))
X16_TOP_BUILD = $(BUILD)/x16/top
X16_TOP_FLOW = $(PROJECT_ROOT)/flow/x16

# ENGINE VIEWS
# The top starts on each engine's early abstract (outline and pins from its
# floorplan) and is redone on the final views once they exist. Early views
# carry no timing, so a budget model from the engine's port budgets stands
# in for the Liberty until then.
X16_TOP_ENGINES = vedge hedge
X16_TOP_VIEWS ?= $(if $(wildcard $(PROJECT_ROOT)/views/x16/dbf_vedge_ss.lib),final,early)
X16_TOP_ENGINE_LEFS = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/dbf_$(engine).lef), \
  $(foreach engine,$(X16_TOP_ENGINES),$(BUILD)/x16/$(engine)/early/dbf_$(engine).lef))
X16_TOP_BUDGET_DIR = $(X16_TOP_BUILD)/budget
X16_TOP_ENGINE_SLOW_LIBS = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/dbf_$(engine)_ss.lib), \
  $(foreach engine,$(X16_TOP_ENGINES),$(X16_TOP_BUDGET_DIR)/dbf_$(engine)_slow.lib))
X16_TOP_ENGINE_FAST_LIBS = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/dbf_$(engine)_ff.lib), \
  $(foreach engine,$(X16_TOP_ENGINES),$(X16_TOP_BUDGET_DIR)/dbf_$(engine)_fast.lib))
X16_TOP_ENGINE_GDS = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(BUILD)/x16/$(engine)/flow/results/asap7/dbf_$(engine)/base/7_eco.gds))
X16_TOP_INSERTION_FILES = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/$(engine)/insertion.txt), \
  $(foreach engine,$(X16_TOP_ENGINES),$(BUILD)/x16/$(engine)/insertion.txt))
X16_TOP_INSERTION = $(wildcard $(X16_TOP_INSERTION_FILES))
X16_TOP_CHAIN_FILES = $(if $(filter final,$(X16_TOP_VIEWS)), \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/$(engine)/scan_chains.csv))

# Budget models for early views: the read budget (400 ps) and the result
# budget (380 ps) of the engine's constraints, taken at the pins with the
# engine's insertion delay, or 150 ps where the engine has not given it.
X16_TOP_BUDGET_INSERTION ?= 150
define X16_TOP_BUDGET_RULE
$(X16_TOP_BUDGET_DIR)/dbf_$(1)_slow.lib $(X16_TOP_BUDGET_DIR)/dbf_$(1)_fast.lib &: $(BUILD)/x16/$(1)/early/dbf_$(1).lef \
    $(X16_TOP_FLOW)/top_budget_lib.py $(wildcard $(BUILD)/x16/$(1)/insertion.txt)
	@mkdir -p $(X16_TOP_BUDGET_DIR)
	python3 $(X16_TOP_FLOW)/top_budget_lib.py --lef $$< --cell dbf_$(1) \
	  --insertion-file $(BUILD)/x16/$(1)/insertion.txt --insertion-ps $(X16_TOP_BUDGET_INSERTION) \
	  --read-ps 400 --result-ps 380 --period-ps 712 --uncertainty-ps 21 \
	  --slow $(X16_TOP_BUDGET_DIR)/dbf_$(1)_slow.lib --fast $(X16_TOP_BUDGET_DIR)/dbf_$(1)_fast.lib
endef
$(foreach engine,$(X16_TOP_ENGINES),$(eval $(call X16_TOP_BUDGET_RULE,$(engine))))

# SYNTHESIS
# The engines are black boxes; X16_TOP_SYNTH_ENGINE_LIBS may name their
# Liberty, so that synthesis times the paths through their pins.
X16_TOP_SYNTH_DIR = $(X16_TOP_BUILD)/synth
X16_TOP_NETLIST = $(X16_TOP_SYNTH_DIR)/burbot_dbf.v
X16_TOP_DEFINES = DBF_LANES=16
X16_TOP_BLACKBOXES = dbf_vedge dbf_hedge
X16_TOP_SYNTH_ENGINE_LIBS ?=
X16_TOP_SYNTH_STAMP = $(X16_TOP_SYNTH_DIR)/inputs.sha256

$(X16_TOP_SYNTH_STAMP): FORCE
	@mkdir -p $(X16_TOP_SYNTH_DIR)
	@{ echo '$(RTL_FILES) $(DONT_USE) $(KEEP_MODULES) $(X16_TOP_DEFINES) $(X16_TOP_BLACKBOXES)'; \
	  cat $(RTL_FILES) $(SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(STACK_STAMP) $(X16_TOP_SYNTH_ENGINE_LIBS); } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(X16_TOP_NETLIST): $(X16_TOP_SYNTH_STAMP)
	mkdir -p $(X16_TOP_SYNTH_DIR)/reports
	rm -rf $(X16_TOP_SYNTH_DIR)/stages
	SYNTH_TOP=burbot_dbf SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC=$(SDC) \
	SYNTH_DEFINES='$(X16_TOP_DEFINES)' SYNTH_BLACKBOXES='$(X16_TOP_BLACKBOXES)' \
	SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS) $(X16_TOP_SYNTH_ENGINE_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS='$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	SYNTH_OUTPUT=$(X16_TOP_NETLIST).partial SYNTH_REPORTS=$(X16_TOP_SYNTH_DIR)/reports SYNTH_STAGES=$(X16_TOP_SYNTH_DIR)/stages \
	SYNTH_THREADS=$(X16_TOP_CORES) SYNTH_KEEP_MODULES='$(KEEP_MODULES)' \
	$(X16_TOP_PIN) $(SYNTH_COMMAND) > $(X16_TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(X16_TOP_SYNTH_DIR)/synth.log; exit 1; }
	mv $(X16_TOP_NETLIST).partial $(X16_TOP_NETLIST)

.PHONY: x16-top-synth
x16-top-synth: $(STACK_STAMP) $(X16_TOP_NETLIST)

# LAYOUT
X16_TOP_WORK = $(X16_TOP_BUILD)/flow
X16_TOP_RESULTS = $(X16_TOP_WORK)/results/asap7/burbot_dbf/base
X16_TOP_LOGS = $(X16_TOP_WORK)/logs/asap7/burbot_dbf/base
X16_TOP_REPORTS = $(X16_TOP_WORK)/reports/asap7/burbot_dbf/base
X16_TOP_ORFS = $(X16_TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(X16_TOP_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
  DESIGN_CONFIG=$(X16_TOP_FLOW)/top/config.mk OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(X16_TOP_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' X16_TOP_NETLIST=$(X16_TOP_NETLIST) \
  X16_TOP_ENGINE_LEFS='$(strip $(X16_TOP_ENGINE_LEFS))' X16_TOP_ENGINE_SLOW_LIBS='$(strip $(X16_TOP_ENGINE_SLOW_LIBS))' \
  X16_TOP_ENGINE_FAST_LIBS='$(strip $(X16_TOP_ENGINE_FAST_LIBS))' X16_TOP_ENGINE_GDS='$(strip $(X16_TOP_ENGINE_GDS))' \
  X16_ENGINE_INSERTION_FILES='$(strip $(X16_TOP_INSERTION_FILES))' X16_ENGINE_CHAIN_FILES='$(strip $(X16_TOP_CHAIN_FILES))' \
  -o $(X16_TOP_RESULTS)/1_2_yosys.v -o $(X16_TOP_RESULTS)/1_2_yosys.sdc $(FLOW_ARGS)

$(X16_TOP_RESULTS)/1_2_yosys.v: $(X16_TOP_NETLIST)
	mkdir -p $(X16_TOP_RESULTS)
	cmp -s $< $@ || cp $< $@

$(X16_TOP_RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(X16_TOP_RESULTS)
	cmp -s $< $@ || cp $< $@

# STAGE HASHES
# As for the 24-channel part: each stage's inputs are hashed beside its
# database, and a stage whose hash differs is deleted and redone with every
# later stage. The engine views count at the floorplan, their chain
# lengths at the scan stitch and their insertion delays at the clock tree.
X16_TOP_STAGE_INPUTS = \
  1_synth:$(X16_TOP_RESULTS)/1_2_yosys.v 1_synth:$(X16_TOP_RESULTS)/1_2_yosys.sdc 1_synth:$(STACK_STAMP) \
  $(foreach file,$(X16_TOP_FLOW)/top/config.mk $(FLOW_FILE)/dont_use.tcl $(FLOW_FILE)/scan_swap.tcl $(X16_TOP_FLOW)/top_post_floorplan.tcl $(X16_TOP_INSERTION) \
    $(FLOW_FILE)/pins.tcl $(X16_TOP_ENGINE_LEFS) $(X16_TOP_ENGINE_SLOW_LIBS) $(X16_TOP_ENGINE_FAST_LIBS),2_1_floorplan:$(file)) \
  2_2_floorplan_macro:$(FLOW_FILE)/floorplan.tcl 2_2_floorplan_macro:$(X16_TOP_FLOW)/top_floorplan.tcl \
  2_4_floorplan_pdn:$(X16_TOP_FLOW)/top_pdn.tcl 2_4_floorplan_pdn:$(X16_TOP_FLOW)/top_post_pdn.tcl \
  3_1_place_gp_skip_io:$(X16_TOP_FLOW)/top_scan_stitch.tcl $(foreach file,$(X16_TOP_CHAIN_FILES),3_1_place_gp_skip_io:$(file)) \
  $(foreach file,$(FLOW_FILE)/cts.tcl $(X16_TOP_FLOW)/top_test_mode_tree.tcl \
    $(X16_TOP_FLOW)/top_cts.tcl $(X16_TOP_FLOW)/top_gate_clone.tcl $(X16_TOP_FLOW)/top_gate_place.tcl \
    $(X16_TOP_FLOW)/top/config.mk $(X16_TOP_FLOW)/top_post_cts.tcl $(X16_TOP_FLOW)/top_engine_clock.tcl \
    $(X16_TOP_FLOW)/top_scan_reorder.tcl $(PROJECT_ROOT)/tools/tools.mk $(X16_TOP_INSERTION),4_1_cts:$(file))

.PHONY: x16-top-inputs x16-top-floorplan x16-top-place x16-top-cts x16-top-grt x16-top-route x16-top-final
x16-top-inputs: $(STACK_STAMP) $(MACRO_CORNER_LIBS) $(X16_TOP_ENGINE_SLOW_LIBS) $(X16_TOP_ENGINE_FAST_LIBS) \
  $(X16_TOP_RESULTS)/1_2_yosys.v $(X16_TOP_RESULTS)/1_2_yosys.sdc
	@for file in $(X16_TOP_ENGINE_LEFS) $(X16_TOP_CHAIN_FILES); do test -e $$file || { echo "x16-top: no engine view $$file"; exit 1; }; done
	@echo "x16-top: $(X16_TOP_VIEWS) engine views: $(strip $(X16_TOP_ENGINE_LEFS))"
	@for stage in $$(echo '$(X16_TOP_STAGE_INPUTS)' | tr ' ' '\n' | grep . | cut -d: -f1 | uniq); do \
	  files=$$(echo '$(X16_TOP_STAGE_INPUTS)' | tr ' ' '\n' | grep "^$$stage:" | cut -d: -f2-); \
	  hash=$$(cat $$files | sha256sum | cut -c1-64); database=$(X16_TOP_RESULTS)/$$stage.odb; \
	  if [ -e $$database ] && [ "$$(cat $$database.inputs 2>/dev/null)" != "$$hash" ]; then \
	    echo "inputs of $$stage changed, redoing from it"; rm -f $$database; \
	  fi; \
	  echo $$hash > $(X16_TOP_RESULTS)/$$stage.odb.inputs; \
	done

x16-top-floorplan: x16-top-inputs
	$(X16_TOP_ORFS) floorplan

x16-top-place: x16-top-inputs
	$(X16_TOP_ORFS) place

x16-top-cts: x16-top-inputs
	$(X16_TOP_ORFS) cts

x16-top-grt: x16-top-inputs
	$(X16_TOP_ORFS) $(X16_TOP_RESULTS)/5_1_grt.odb

# A route that leaves nets unfinished stops the flow's route stage after
# the hook has saved its database. The target then takes that route on to
# 5_route.odb, as x16-top-final does, and prints the router's counts; CI's
# own step x16-top-route-check fails on them, since the top routes clean.
x16-top-route: x16-top-inputs
	@status=0; $(X16_TOP_ORFS) route || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    test -e $(X16_TOP_RESULTS)/5_2_route.odb || exit $$status; \
	    echo "x16-top-route: the route failed its own check; taking the saved route on as an open layout"; \
	    $(X16_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	    $(MAKE) --no-print-directory x16-top-route-check || true; \
	  fi

# A route that leaves open nets fails the flow's route stage after the hook
# has saved its database. The first pass is then taken on through fill,
# the final stage (whose report keeps no parasitics while the route has
# shorts) and the GDS merge, its wires are extracted with the
# faults only warned of, and the ECO stage writes the layout out without
# repair rounds. The target still fails where the route or the timing does.
x16-top-final: x16-top-inputs
	@status=0; $(X16_TOP_ORFS) finish || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    test -e $(X16_TOP_RESULTS)/5_2_route.odb || exit $$status; \
	    echo "x16-top-final: the route failed its own check; taking the saved route on as a first pass"; \
	    $(X16_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	    $(X16_TOP_ORFS) do-finish || test -e $(X16_TOP_RESULTS)/6_final.odb || exit 1; \
	    $(X16_TOP_ORFS) do-gds-merged || exit 1; \
	    EXTRACT_THREADS=$(X16_TOP_CORES) EXTRACT_DATABASE=$(X16_TOP_RESULTS)/6_final.odb \
	      EXTRACT_RC_TCL=$(PLATFORM_DIR)/setRC.tcl EXTRACT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	      EXTRACT_SPEF=$(X16_TOP_RESULTS)/6_final.spef \
	      $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(X16_TOP_FLOW)/top_extract.tcl > $(X16_TOP_BUILD)/extract.log 2>&1 \
	      || { tail -20 $(X16_TOP_BUILD)/extract.log; exit 1; }; \
	  fi; \
	  rounds=; if [ $$status -ne 0 ]; then rounds=ECO_ROUNDS=0; fi; \
	  $(MAKE) --no-print-directory x16-top-eco-stage $$rounds || status=1; \
	  exit $$status

# DEF OF A STAGE
X16_TOP_LAYOUT = $(X16_TOP_BUILD)/layout
$(X16_TOP_LAYOUT)/%.def: $(X16_TOP_RESULTS)/%.odb
	@mkdir -p $(X16_TOP_LAYOUT)
	EXPORT_DATABASE=$< EXPORT_DEF=$@.partial $(X16_TOP_PIN) $(EXPORT_COMMAND) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@

# PLACED TIMING AND IR
# Timing of a stage's database at both corners, with the constraints read
# against the tree once it is built, and worst paths by class; the static
# drop of the grid at an estimate of each net's current, from the bump rows.
X16_TOP_TIMING_STAGE ?= 3_place
X16_TOP_CHECK_DIR = $(X16_TOP_BUILD)/checks
X16_TOP_SLOW_LIBS = $(CLOCK_SLOW_LIBS) $(X16_TOP_ENGINE_SLOW_LIBS)
X16_TOP_FAST_LIBS = $(CLOCK_FAST_LIBS) $(X16_TOP_ENGINE_FAST_LIBS)
.PHONY: x16-top-timing x16-top-ir
x16-top-timing: $(X16_TOP_ENGINE_SLOW_LIBS) $(X16_TOP_ENGINE_FAST_LIBS)
	@mkdir -p $(X16_TOP_CHECK_DIR)
	TIMING_DATABASE=$(X16_TOP_RESULTS)/$(X16_TOP_TIMING_STAGE).odb TIMING_SDC=$(SDC) \
	  TIMING_SLOW_LIBS='$(X16_TOP_SLOW_LIBS)' TIMING_FAST_LIBS='$(X16_TOP_FAST_LIBS)' \
	  TIMING_RC_TCL=$(PLATFORM_DIR)/setRC.tcl TIMING_THREADS=$(X16_TOP_CORES) \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(X16_TOP_FLOW)/top_timing.tcl > $(X16_TOP_CHECK_DIR)/timing_$(X16_TOP_TIMING_STAGE).log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/timing_$(X16_TOP_TIMING_STAGE).log; exit 1; }
	@grep '^top_timing:' $(X16_TOP_CHECK_DIR)/timing_$(X16_TOP_TIMING_STAGE).log

# HOLD BUFFERS BY ENDPOINT CLASS
X16_TOP_HOLD_STAGE ?= 4_1_cts
.PHONY: x16-top-holds
x16-top-holds:
	@mkdir -p $(X16_TOP_CHECK_DIR)
	@HOLD_DATABASE=$(X16_TOP_RESULTS)/$(X16_TOP_HOLD_STAGE).odb \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(X16_TOP_FLOW)/top_hold_count.tcl > $(X16_TOP_CHECK_DIR)/holds_$(X16_TOP_HOLD_STAGE).log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/holds_$(X16_TOP_HOLD_STAGE).log; exit 1; }
	@grep '^top_hold_count:' $(X16_TOP_CHECK_DIR)/holds_$(X16_TOP_HOLD_STAGE).log

# ENGINE PINS AND CUTS OF A STAGE
# Slack of every engine pin by class and edge, with the distance to the
# top's registers that it reads or writes, and the nets across the given
# vertical cuts by the units that they connect, with the worst cuts.
X16_TOP_PINS_STAGE ?= 5_1_grt
X16_TOP_CUTS_STAGE ?= 4_cts
X16_TOP_CUTS_X ?= 140 181 249 309.5
.PHONY: x16-top-pins x16-top-cuts
x16-top-pins: $(X16_TOP_ENGINE_SLOW_LIBS)
	@mkdir -p $(X16_TOP_CHECK_DIR)
	PINREP_DATABASE=$(X16_TOP_RESULTS)/$(X16_TOP_PINS_STAGE).odb PINREP_SDC=$(X16_TOP_RESULTS)/$(X16_TOP_PINS_STAGE).sdc \
	  PINREP_LIBS='$(X16_TOP_SLOW_LIBS)' PINREP_RC_TCL=$(PLATFORM_DIR)/setRC.tcl PINREP_THREADS=$(X16_TOP_CORES) \
	  PINREP_CSV=$(X16_TOP_CHECK_DIR)/pins_$(X16_TOP_PINS_STAGE).csv \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/engine_pin_report.tcl > $(X16_TOP_CHECK_DIR)/pins_$(X16_TOP_PINS_STAGE).log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/pins_$(X16_TOP_PINS_STAGE).log; exit 1; }
	@grep '^engine_pin_report:' $(X16_TOP_CHECK_DIR)/pins_$(X16_TOP_PINS_STAGE).log

x16-top-cuts:
	@mkdir -p $(X16_TOP_CHECK_DIR)
	CUT_DATABASE=$(X16_TOP_RESULTS)/$(X16_TOP_CUTS_STAGE).odb CUT_X='$(X16_TOP_CUTS_X)' CUT_SCAN=5 \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/cut_nets.tcl > $(X16_TOP_CHECK_DIR)/cuts_$(X16_TOP_CUTS_STAGE).log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/cuts_$(X16_TOP_CUTS_STAGE).log; exit 1; }
	@grep '^cut_nets:' $(X16_TOP_CHECK_DIR)/cuts_$(X16_TOP_CUTS_STAGE).log

# TOP PICTURE OF A STAGE
X16_TOP_PICTURE_STAGE ?= 5_1_grt
X16_TOP_PICTURE ?= $(X16_TOP_CHECK_DIR)/layout_$(X16_TOP_PICTURE_STAGE).png
.PHONY: x16-top-picture
x16-top-picture: $(X16_TOP_LAYOUT)/$(X16_TOP_PICTURE_STAGE).def
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_picture.py $< $(X16_TOP_PICTURE) $(PICTURE_LEFS) $(X16_TOP_ENGINE_LEFS)

# ROUTED LAYOUT CHECK
# As for the engines: a wire on every net and no router violation. CI runs
# it after the top's route.
.PHONY: x16-top-route-check
x16-top-route-check:
	@mkdir -p $(X16_TOP_CHECK_DIR)
	@ROUTE_DATABASE=$(X16_TOP_RESULTS)/5_2_route.odb ROUTE_DRC_REPORT=$(X16_TOP_REPORTS)/5_route_drc.rpt \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/route_check.tcl > $(X16_TOP_CHECK_DIR)/route_check.log 2>&1; \
	  status=$$?; grep '^route_check:' $(X16_TOP_CHECK_DIR)/route_check.log; exit $$status

# PORT BUFFERS OF A STAGE
# Every signal port must meet only buffers, inverters or tie cells.
X16_TOP_PORT_STAGE ?= 5_route
.PHONY: x16-top-port-buffers
x16-top-port-buffers:
	@mkdir -p $(X16_TOP_CHECK_DIR)
	@PORT_DATABASE=$(X16_TOP_RESULTS)/$(X16_TOP_PORT_STAGE).odb \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/port_buffers.tcl > $(X16_TOP_CHECK_DIR)/port_buffers_$(X16_TOP_PORT_STAGE).log 2>&1; \
	  status=$$?; grep '^port_buffers:' $(X16_TOP_CHECK_DIR)/port_buffers_$(X16_TOP_PORT_STAGE).log | grep -v 'has no cell'; \
	  test $$status -eq 0 || { tail -3 $(X16_TOP_CHECK_DIR)/port_buffers_$(X16_TOP_PORT_STAGE).log; exit 1; }

# CONGESTION OF A PLACED STAGE
# A global route of a placed database in a session of its own, for its
# overflow by layer before the flow routes it.
X16_TOP_CONGESTION_DATABASE ?= $(X16_TOP_RESULTS)/3_place.odb
.PHONY: x16-top-congestion
x16-top-congestion:
	@mkdir -p $(X16_TOP_CHECK_DIR)
	CONGESTION_DATABASE=$(X16_TOP_CONGESTION_DATABASE) CONGESTION_THREADS=$(X16_TOP_CORES) \
	  CONGESTION_FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl CONGESTION_REPORT=$(X16_TOP_CHECK_DIR)/congestion.rpt \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(X16_TOP_FLOW)/top_congestion.tcl > $(X16_TOP_CHECK_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/congestion.log; exit 1; }
	@grep -A12 'Final congestion report' $(X16_TOP_CHECK_DIR)/congestion.log || tail -30 $(X16_TOP_CHECK_DIR)/congestion.log

# POWER SOURCES
# The bumps that the SoC is assumed to land on the top's M7 straps, on a
# 50 um grid from (31, 13) um, and two more of each net over each engine's
# centre line (y = 138 um, on the grid's columns), where the engines' own
# 30 mW enter the top's grid. Written from the floorplan's grid into the
# sign-off configuration's power sources.
X16_TOP_POWER_SOURCES = $(PROJECT_ROOT)/signoff/power_sources_x16.toml
.PHONY: x16-top-power-sources
x16-top-power-sources: $(X16_TOP_LAYOUT)/2_floorplan.def
	python3 $(PROJECT_ROOT)/scripts/power_sources.py --def $< --x-origin 31 --y-origin 13 \
	  --extra 81,138 --extra 131,138 --extra 231,138 --extra 281,138 \
	  --made-from "the floorplan DEF of the 96-channel top (make x16-top-power-sources)" --out $(X16_TOP_POWER_SOURCES)

# STATIC IR DROP
# The router's grid analysis at TT from the power sources, with the cells
# at an activity that gives the top's power estimate and each macro at its
# own estimate: SRAMs at the limits' 1.5 mW plus four times the 24-channel
# part's clock pin share, engines at four times that part's engine power.
X16_TOP_IR_STAGE ?= 3_place
X16_TOP_IR_DATABASE ?= $(X16_TOP_RESULTS)/$(X16_TOP_IR_STAGE).odb
X16_TOP_IR_LOGIC_MW ?= 166
X16_TOP_IR_SRAM_MW ?= 1.93
X16_TOP_IR_VEDGE_MW ?= 28
X16_TOP_IR_HEDGE_MW ?= 30
X16_TOP_IR_PDN_TCL ?=
X16_TOP_IR_M5_WIDTH ?=
X16_TOP_TT_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(X16_TOP_ENGINE_SLOW_LIBS)
x16-top-ir:
	@mkdir -p $(X16_TOP_CHECK_DIR)/ir_$(X16_TOP_IR_STAGE)
	IR_DATABASE=$(X16_TOP_IR_DATABASE) IR_SDC=$(SDC) IR_LIBS='$(X16_TOP_TT_LIBS)' \
	  IR_RC_TCL=$(PLATFORM_DIR)/setRC.tcl IR_THREADS=$(X16_TOP_CORES) IR_SOURCES=$(X16_TOP_POWER_SOURCES) \
	  IR_SUPPLY=0.7 IR_LOGIC_MW=$(X16_TOP_IR_LOGIC_MW) IR_MW_FAKERAM_256X64=$(X16_TOP_IR_SRAM_MW) \
	  IR_MW_DBF_VEDGE=$(X16_TOP_IR_VEDGE_MW) IR_MW_DBF_HEDGE=$(X16_TOP_IR_HEDGE_MW) IR_DIR=$(X16_TOP_CHECK_DIR)/ir_$(X16_TOP_IR_STAGE) \
	  IR_PDN_TCL=$(X16_TOP_IR_PDN_TCL) $(if $(X16_TOP_IR_M5_WIDTH),X16_M5_WIDTH=$(X16_TOP_IR_M5_WIDTH)) \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(X16_TOP_FLOW)/top_ir.tcl > $(X16_TOP_CHECK_DIR)/ir_$(X16_TOP_IR_STAGE).log 2>&1 \
	  || { tail -20 $(X16_TOP_CHECK_DIR)/ir_$(X16_TOP_IR_STAGE).log; exit 1; }
	@grep '^top_ir:' $(X16_TOP_CHECK_DIR)/ir_$(X16_TOP_IR_STAGE).log

# ECO STAGE
# The released ECO script on the top's routed database, with the engines'
# models at both corners and the trim of the engines' clock leads on the
# extracted wires (flow/x16/top_eco_clock.tcl); the GDS merge takes the
# engines' GDS. A repair round needs a route without violations, so a
# layout routed with its violations left in is passed with ECO_ROUNDS=0.
# The script then writes the routed database out as it is and fails on the
# endpoints that still miss; the merge is made all the same, so that the
# layout can be looked at, and the target fails after it.
X16_TOP_ECO_INPUT = $(X16_TOP_RESULTS)/6_final.odb
X16_TOP_ECO_OUTPUT = $(X16_TOP_RESULTS)/7_eco
X16_TOP_ECO_LOG = $(X16_TOP_LOGS)/7_eco.log
X16_TOP_ECO_LAYER_TECH = $(subst /results/,/objects/,$(X16_TOP_RESULTS))/klayout.lyt
X16_TOP_ECO_STAMP = $(X16_TOP_ECO_OUTPUT).inputs
# Each round first repairs nets within this share (percent) of a slew or
# load limit: on f21ff96 the routed test-mode net of the vertical engine
# ended 0.3% over its slew limit at SS in sign-off's run.
X16_TOP_ECO_SLEW_MARGIN ?= 10
# The hold buffers stay in at the top: on the routed top of record r25 the
# rounds that removed them ended at -234.2 ps setup, against -108.1 ps
# without (record r27).
X16_TOP_ECO_SPARE_HOLD_BUFFERS ?= 0
.PHONY: x16-top-eco x16-top-eco-stage
x16-top-eco:
	@test -e $(X16_TOP_ECO_INPUT) || { echo "x16-top-eco: no routed database in $(X16_TOP_RESULTS)"; exit 1; }
	@mkdir -p $(X16_TOP_LOGS)
	@rm -f $(foreach suffix,odb def v spef gds,$(X16_TOP_ECO_OUTPUT).$(suffix))
	@status=0; ECO_DATABASE=$(X16_TOP_ECO_INPUT) ECO_OUTPUT=$(X16_TOP_ECO_OUTPUT) ECO_SDC=$(ECO_SDC) \
	  ECO_SPEF=$(X16_TOP_RESULTS)/6_final.spef \
	  ECO_SLOW_LIBS='$(X16_TOP_SLOW_LIBS)' ECO_FAST_LIBS='$(X16_TOP_FAST_LIBS)' \
	  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_THREADS=$(X16_TOP_CORES) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_SLEW_MARGIN=$(X16_TOP_ECO_SLEW_MARGIN) ECO_SPARE_HOLD_BUFFERS=$(X16_TOP_ECO_SPARE_HOLD_BUFFERS) ECO_CLOCK_TCL=$(X16_TOP_FLOW)/top_eco_clock.tcl X16_ENGINE_INSERTION_FILES='$(strip $(X16_TOP_INSERTION_FILES))' \
	  $(X16_TOP_PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/flow/eco.tcl > $(X16_TOP_ECO_LOG) 2>&1 || status=$$?; \
	  grep '^eco.tcl:' $(X16_TOP_ECO_LOG); \
	  test -e $(X16_TOP_ECO_OUTPUT).def || { tail -20 $(X16_TOP_ECO_LOG); exit 1; }; \
	  test -e $(X16_TOP_ECO_LAYER_TECH) || { echo "x16-top-eco: no $(X16_TOP_ECO_LAYER_TECH), run the flow's gds step first"; exit 1; }; \
	  for file in $(X16_TOP_ENGINE_GDS); do test -e $$file || { echo "x16-top-eco: no engine GDS $$file"; exit 1; }; done; \
	  GDS_ALLOW_EMPTY='fakeram.*' $(X16_TOP_PIN) klayout -zz -rd design_name=burbot_dbf -rd in_def=$(X16_TOP_ECO_OUTPUT).def \
	    -rd in_files='$(ECO_GDS_FILES) $(X16_TOP_ENGINE_GDS)' -rd seal_file= -rd out_file=$(X16_TOP_ECO_OUTPUT).gds \
	    -rd tech_file=$(X16_TOP_ECO_LAYER_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(X16_TOP_LOGS)/7_eco_gds.log 2>&1 \
	    || { tail -20 $(X16_TOP_LOGS)/7_eco_gds.log; exit 1; }; \
	  if [ $$status -ne 0 ]; then \
	    grep -i 'error' $(X16_TOP_ECO_LOG) | tail -3; \
	    echo "x16-top-eco: the ECO stage failed (exit $$status); $(X16_TOP_ECO_OUTPUT).* are written and merged for inspection"; \
	    exit $$status; \
	  fi

x16-top-eco-stage:
	@hash="$$(cat $(X16_TOP_ECO_INPUT) $(X16_TOP_RESULTS)/6_final.spef $(PROJECT_ROOT)/flow/eco.tcl $(X16_TOP_FLOW)/top_eco_clock.tcl $(X16_TOP_INSERTION) $(ECO_SDC) $(X16_TOP_ENGINE_GDS) | sha256sum | cut -c1-64) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(X16_TOP_ECO_SLEW_MARGIN) $(X16_TOP_ECO_SPARE_HOLD_BUFFERS)"; \
	  if [ -e $(X16_TOP_ECO_OUTPUT).gds ] && [ "$$(cat $(X16_TOP_ECO_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	    echo "x16-top-eco: $(X16_TOP_ECO_OUTPUT) is current"; \
	  else \
	    rm -f $(X16_TOP_ECO_STAMP) $(X16_TOP_ECO_OUTPUT).gds && $(MAKE) --no-print-directory x16-top-eco && echo "$$hash" > $(X16_TOP_ECO_STAMP); \
	  fi

# HAND-OFF
# The released hand-off recipe, into build/x16/top/handoff, with the
# engines' models loaded beside the cells, and a TT model besides.
X16_TOP_HANDOFF = $(X16_TOP_BUILD)/handoff
X16_TOP_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(foreach engine,$(X16_TOP_ENGINES),$(PROJECT_ROOT)/views/x16/dbf_$(engine)_tt.lib)
.PHONY: x16-top-handoff x16-top-views
x16-top-handoff:
	@test '$(X16_TOP_VIEWS)' = final || { echo "x16-top-handoff: the top is built on early engine views"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(X16_TOP_HANDOFF) HANDOFF_DATABASE=$(X16_TOP_ECO_OUTPUT).odb \
	  CLOCK_SLOW_LIBS='$(X16_TOP_SLOW_LIBS)' CLOCK_FAST_LIBS='$(X16_TOP_FAST_LIBS)' CPUS=$(X16_TOP_CPUS) \
	  HANDOFF_CORNERS='ss tt ff' HANDOFF_TYPICAL_LIBS='$(strip $(X16_TOP_TYPICAL_LIBS))'

# Abstract and models into views/x16 under the part's name, to be committed
X16_TOP_VIEW_FILES = burbot_dbf.lef burbot_dbf_ss.lib burbot_dbf_tt.lib burbot_dbf_ff.lib
x16-top-views:
	@for view in $(X16_TOP_VIEW_FILES); do \
	  test -e $(X16_TOP_HANDOFF)/$$view || { echo "x16-top-views: no $(X16_TOP_HANDOFF)/$$view"; exit 1; }; \
	done
	mkdir -p $(X16_VIEWS_DIR)
	@for view in $(X16_TOP_VIEW_FILES); do \
	  cp $(X16_TOP_HANDOFF)/$$view $(X16_VIEWS_DIR)/$$(echo $$view | sed 's/^burbot_dbf/burbot_dbf_x16/'); \
	done
	@ls -l $(X16_VIEWS_DIR)/burbot_dbf_x16*
