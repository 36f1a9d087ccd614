PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk

# Every recorded layout is made at this thread count, since the router's
# results repeat exactly only at a fixed count.
NUM_CORES ?= 8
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
# Synthesis maps to LVT only, without the full-adder and majority cells,
# whose ripple chains made the filter and threshold sums 80 ps slower at the
# slow corner than the gates that replace them.
SLVT_DONT_USE ?= *_ASAP7_75t_SL
RVT_DONT_USE ?= *_ASAP7_75t_R
ADDER_DONT_USE ?= FAx1* HAxp5* MAJ*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* $(SLVT_DONT_USE) $(RVT_DONT_USE) $(ADDER_DONT_USE)

# Layout repair may also take RVT (hold buffers) and SLVT (late paths); a
# script holds SLVT to its share of the instances.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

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
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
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

# A stamp holds the hash of everything that synthesis reads, and is
# rewritten only when that hash changes, so that a new date alone redoes
# nothing.
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ echo '$(RTL_FILES) $(DONT_USE) $(KEEP_MODULES)'; cat $(RTL_FILES) $(SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk $(STACK_STAMP); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(NETLIST): $(SYNTH_STAMP)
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

# Each stage's inputs are hashed, and the hash is kept beside the stage's
# database. A stage whose hash differs is deleted, so that the flow redoes
# it and every later stage.
FLOW_FILE = $(PROJECT_ROOT)/flow
STAGE_INPUTS = \
  1_synth:$(RESULTS)/1_2_yosys.v 1_synth:$(RESULTS)/1_2_yosys.sdc 1_synth:$(STACK_STAMP) \
  2_1_floorplan:$(FLOW_FILE)/config.mk 2_1_floorplan:$(FLOW_FILE)/dont_use.tcl \
  2_1_floorplan:$(FLOW_FILE)/scan_swap.tcl 2_1_floorplan:$(FLOW_FILE)/pins.tcl \
  2_2_floorplan_macro:$(FLOW_FILE)/floorplan.tcl 2_4_floorplan_pdn:$(FLOW_FILE)/pdn.tcl \
  3_1_place_gp_skip_io:$(FLOW_FILE)/scan_stitch.tcl 4_1_cts:$(FLOW_FILE)/cts.tcl 4_1_cts:$(FLOW_FILE)/post_cts.tcl \
  4_1_cts:$(FLOW_FILE)/scan_reorder.tcl 4_1_cts:$(FLOW_FILE)/test_mode_tree.tcl \
  4_1_cts:$(PROJECT_ROOT)/tools/tools.mk

.PHONY: flow-inputs
flow-inputs: $(STACK_STAMP) $(MACRO_CORNER_LIBS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@for stage in $$(echo '$(STAGE_INPUTS)' | tr ' ' '\n' | cut -d: -f1 | uniq); do \
	  files=$$(echo '$(STAGE_INPUTS)' | tr ' ' '\n' | grep "^$$stage:" | cut -d: -f2-); \
	  hash=$$(cat $$files | sha256sum | cut -c1-64); database=$(RESULTS)/$$stage.odb; \
	  if [ -e $$database ] && [ "$$(cat $$database.inputs 2>/dev/null)" != "$$hash" ]; then \
	    echo "inputs of $$stage changed, redoing from it"; rm -f $$database; \
	  fi; \
	  echo $$hash > $(RESULTS)/$$stage.odb.inputs; \
	done

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place

cts: flow-inputs
	$(ORFS) cts

route: flow-inputs
	$(ORFS) route

# The scripted ECO stage is the last stage of the layout: sign-off and the
# hand-off read its database, which is the flow's own where nothing fails.
final: flow-inputs
	$(ORFS) finish
	$(MAKE) --no-print-directory eco-stage

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_WORK)

# CHECKS
include $(PROJECT_ROOT)/tools/equivalence.mk

SIGNOFF_CONFIG = signoff/burbot_dbf.toml
PENDING = $(PROJECT_ROOT)/signoff/pending
LAYOUT_DIR ?= $(BUILD)/layout
PLACED_DEF = $(LAYOUT_DIR)/3_place.def
FLOORPLAN_DEF = $(LAYOUT_DIR)/2_floorplan.def
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: early check-floorplan grid-share bench-signoff flow-gate ci

$(LAYOUT_DIR)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(LAYOUT_DIR)
	EXPORT_DATABASE=$< EXPORT_DEF=$@.partial $(PIN) $(EXPORT_COMMAND) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@

# Constraints and taps on the placed design, before routing
EARLY_OUT ?= $(BUILD)/signoff_early
early: $(PLACED_DEF)
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# Floorplan and scan targets
# The clock tree step reorders the chains by clock leaf and keeps the placed
# order in a list of its own, which is the one the placed DEF has.
PLACED_CHAINS = $(firstword $(wildcard $(RESULTS)/scan_chains_placed.csv) $(RESULTS)/scan_chains.csv)
check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --config $(PROJECT_ROOT)/flow/config.mk --chains $(PLACED_CHAINS) \
	  --pending $(PENDING) --key check-floorplan

# Track share of the power grid, from the routed design if there is one
GRID_SHARE = $(LAYOUT_DIR)/grid_share.csv
grid-share:
	@if [ -e $(RESULTS)/5_route.odb ]; then stage=5_route; else stage=3_place; fi; \
	  $(MAKE) --no-print-directory $(LAYOUT_DIR)/$$stage.def && \
	  python3 $(PROJECT_ROOT)/scripts/grid_share.py --def $(LAYOUT_DIR)/$$stage.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(GRID_SHARE)

# Testbench on the RTL
BENCH_OUT ?= $(BUILD)/signoff_bench
bench-signoff:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BENCH_OUT)

# Routing and timing results against signoff/pending
# Each part holds its routed design to pending rows of its own key, since
# the ECO stage repairs the routed design and sign-off judges the result.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/burbot_dbf/base
GATE_FACTS = $(LAYOUT_DIR)/flow_gate.facts
FLOW_GATE_ARGS ?= --key flow-gate
flow-gate: $(MACRO_CORNER_LIBS)
	@mkdir -p $(LAYOUT_DIR)
	@test -e $(RESULTS)/5_route.odb || { echo "flow-gate: no routed database in $(RESULTS)"; exit 1; }
	GATE_DATABASE=$(RESULTS)/5_route.odb GATE_SDC=$(SDC) GATE_SPEF=$(LAYOUT_DIR)/flow_gate.spef \
	  GATE_SLOW_LIBS='$(CLOCK_SLOW_LIBS)' GATE_FAST_LIBS='$(CLOCK_FAST_LIBS)' \
	  GATE_RC_TCL=$(PLATFORM_DIR)/setRC.tcl GATE_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/flow_gate.tcl > $(GATE_FACTS) 2>&1 \
	  || { tail -20 $(GATE_FACTS); exit 1; }
	python3 $(PROJECT_ROOT)/scripts/flow_gate.py --logs $(FLOW_LOGS) --facts $(GATE_FACTS) --pending $(PENDING) $(FLOW_GATE_ARGS)

# SRAM check derates in every mode at both corners, on a small netlist
# with the block's ports and one SRAM
STA ?= sta
SRAM_DERATE_SDC ?= $(SDC)
SRAM_DERATE_FACTOR ?= 1.10
SRAM_DERATE_DIR = $(BUILD)/sram_derate
SRAM_DERATE_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_VIEWS)/fakeram_256x64_slow.lib
SRAM_DERATE_FAST_LIBS = $(subst _SS_,_FF_,$(subst _slow,_fast,$(SRAM_DERATE_SLOW_LIBS)))
.PHONY: check-sram-derate
check-sram-derate: $(MACRO_CORNER_LIBS)
	@mkdir -p $(SRAM_DERATE_DIR)
	@failed=""; for mode in func shift flow; do \
	  log=$(SRAM_DERATE_DIR)/$$mode.log; \
	  SRAM_DERATE_MODE=$$mode SRAM_DERATE_SDC=$(SRAM_DERATE_SDC) SRAM_DERATE_FACTOR=$(SRAM_DERATE_FACTOR) \
	    SRAM_DERATE_NETLIST=$(PROJECT_ROOT)/tests/cases/sram_derate.v \
	    SRAM_DERATE_SLOW_LIBS='$(SRAM_DERATE_SLOW_LIBS)' SRAM_DERATE_FAST_LIBS='$(SRAM_DERATE_FAST_LIBS)' \
	    $(STA) -no_init -no_splash -exit $(PROJECT_ROOT)/tests/sram_derate.tcl > $$log 2>&1 \
	    && grep -q '^sram_derate: mode ' $$log || failed="$$failed $$mode"; \
	  grep '^sram_derate: ' $$log | grep -v ' ok$$' || tail -5 $$log; \
	done; \
	echo "check-sram-derate: failed modes:$${failed:- none}"; \
	test -z "$$failed"

# Every step runs, and the target fails if any of them failed. The
# 24-channel part is built to its final stage, so that its routed DEF can be
# held to the recorded layout's; the 96-channel part's steps come from
# flow/x16/ci.mk.
CI_STEPS = bench-signoff final flow-gate early check-floorplan equivalence check-sram-derate $(X16_CI_STEPS)
ci:
	@passed=0; failed=""; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: failed steps:$${failed:- none}"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# SIGN-OFF
# The project's own checks beside the sign-off command. CHECK_RESULTS picks
# the run that they read.
CHECK_RESULTS ?= $(RESULTS)
SCAN_RESULTS ?= $(CHECK_RESULTS)
include $(PROJECT_ROOT)/tools/scan.mk

.PHONY: slvt-share clock-report signoff

# SLVT share of the final layout
SLVT_DEF ?= $(CHECK_RESULTS)/7_eco.def
SLVT_LIMIT ?= 25
slvt-share:
	@test -e $(SLVT_DEF) || { echo "slvt-share: no $(SLVT_DEF)"; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py --def $(SLVT_DEF) --limit $(SLVT_LIMIT)

# Clock insertion delay and skew at both corners
# Parasitics come from the final SPEF where the database is the final one,
# and are estimated from placement otherwise.
CLOCK_DIR = $(CHECK_BUILD)/clock
CLOCK_RECORD ?= $(subst /results/,/reports/,$(CHECK_RESULTS))/clock_report.txt
CLOCK_SKEW_LIMIT ?= 30
CLOCK_SLOW_LIBS = $(SS_LIBS) $(MACRO_VIEWS)/fakeram_256x64_slow.lib
CLOCK_FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS)) $(MACRO_VIEWS)/fakeram_256x64_fast.lib
clock-report:
	@for lib in $(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS); do test -e $$lib || { echo "clock-report: no $$lib"; exit 1; }; done
	@mkdir -p $(CLOCK_DIR) $(dir $(CLOCK_RECORD))
	@database=$$(ls -t $(CHECK_RESULTS)/7_eco.odb $(CHECK_RESULTS)/5_route.odb 2>/dev/null | head -1); \
	  test -n "$$database" || { echo "clock-report: no routed database in $(CHECK_RESULTS)"; exit 1; }; \
	  stage=$$(basename $$database .odb); spef=; \
	  if [ $$stage = 7_eco ] && [ -e $(CHECK_RESULTS)/7_eco.spef ]; then spef=$(CHECK_RESULTS)/7_eco.spef; fi; \
	  echo "clock-report: $$database, parasitics $${spef:-estimated}"; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs='$(CLOCK_SLOW_LIBS)'; else libs='$(CLOCK_FAST_LIBS)'; fi; \
	    CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DATABASE=$$database CLOCK_SDC=$(SDC) \
	      CLOCK_SPEF=$$spef CLOCK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	      $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/clock_report.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 \
	      || { tail -20 $(CLOCK_DIR)/$$corner.log; exit 1; }; \
	  done
	python3 $(PROJECT_ROOT)/scripts/clock_report.py --log slow=$(CLOCK_DIR)/slow.log --log fast=$(CLOCK_DIR)/fast.log \
	  --skew-limit $(CLOCK_SKEW_LIMIT) --out $(CLOCK_RECORD)

# Enable timing of the SRAM clock and request gates, setup at SS and hold at
# FF, on the final database and its parasitics
ENABLE_RECORD ?= $(subst /results/,/reports/,$(CHECK_RESULTS))/gate_enables.txt
.PHONY: gate-enables
gate-enables:
	@test -e $(CHECK_RESULTS)/7_eco.odb -a -e $(CHECK_RESULTS)/7_eco.spef || { echo "gate-enables: no final database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_DIR) $(dir $(ENABLE_RECORD))
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(CLOCK_SLOW_LIBS)'; else libs='$(CLOCK_FAST_LIBS)'; fi; \
	  ENABLE_CORNER=$$corner ENABLE_LIBS="$$libs" ENABLE_DATABASE=$(CHECK_RESULTS)/7_eco.odb ENABLE_SDC=$(SDC) \
	    ENABLE_SPEF=$(CHECK_RESULTS)/7_eco.spef ENABLE_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/gate_enables.tcl > $(CLOCK_DIR)/enables_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/enables_$$corner.log; exit 1; }; \
	done
	@{ echo "# generated by make gate-enables (scripts/gate_enables.tcl): corner check pin slack_ps"; \
	  grep -h '^ENABLE ' $(CLOCK_DIR)/enables_slow.log $(CLOCK_DIR)/enables_fast.log | cut -d' ' -f2-; } > $(ENABLE_RECORD)
	@test $$(grep -c -v '^#' $(ENABLE_RECORD)) -eq 144 || { echo "gate-enables: $(ENABLE_RECORD) does not hold 144 lines"; exit 1; }
	@echo "gate-enables: record in $(ENABLE_RECORD)"; sort -k4 -g $(ENABLE_RECORD) | grep -v '^#' | head -3

# Worst setup and hold slack at the SRAM pins, in both modes at both
# corners, on the final database and its parasitics. SRAM_SLACK_SDC can
# name other constraints to compare with.
SRAM_SLACK_SDC ?= $(SDC)
SRAM_SLACK_RECORD ?= $(subst /results/,/reports/,$(CHECK_RESULTS))/sram_pin_slack.txt
.PHONY: sram-pin-slack
sram-pin-slack:
	@test -e $(CHECK_RESULTS)/7_eco.odb -a -e $(CHECK_RESULTS)/7_eco.spef || { echo "sram-pin-slack: no final database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_DIR) $(dir $(SRAM_SLACK_RECORD))
	@for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(CLOCK_SLOW_LIBS)'; else libs='$(CLOCK_FAST_LIBS)'; fi; \
	  SRAM_SLACK_MODE=$$mode SRAM_SLACK_CORNER=$$corner SRAM_SLACK_LIBS="$$libs" \
	    SRAM_SLACK_DATABASE=$(CHECK_RESULTS)/7_eco.odb SRAM_SLACK_SDC=$(SRAM_SLACK_SDC) \
	    SRAM_SLACK_SPEF=$(CHECK_RESULTS)/7_eco.spef SRAM_SLACK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/sram_pin_slack.tcl > $(CLOCK_DIR)/sram_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/sram_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@{ echo "# generated by make sram-pin-slack (scripts/sram_pin_slack.tcl) from $(SRAM_SLACK_SDC): mode corner check pins slack_ps startpoint endpoint"; \
	  for mode in func shift; do for corner in slow fast; do grep -h '^SRAM ' $(CLOCK_DIR)/sram_$${mode}_$$corner.log | cut -d' ' -f2-; done; done; } > $(SRAM_SLACK_RECORD)
	@test $$(grep -c -v '^#' $(SRAM_SLACK_RECORD)) -eq 48 || { echo "sram-pin-slack: $(SRAM_SLACK_RECORD) does not hold 48 lines"; exit 1; }
	@cat $(SRAM_SLACK_RECORD)

# Full sign-off from a clean checkout
# The flow is rebuilt to GDS, the sign-off command runs as installed, and
# then every own check runs whatever failed before it. The 96-channel part
# follows (x16-signoff, in flow/x16/handoff.mk), and the target fails if
# either part failed.
SIGNOFF_OUT ?= $(BUILD)/signoff/burbot_dbf
# --record renews runs/signoff.csv, --release judges the release bars
SIGNOFF_FLAGS ?=
OWN_CHECKS = scan-shift xcheck slvt-share check-floorplan grid-share clock-report handoff-check
signoff:
	@failed=""; \
	  echo "== final"; \
	  $(MAKE) --no-print-directory final || failed="$$failed final"; \
	  echo "== handoff"; \
	  $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	  echo "== signoff run"; \
	  (cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)) || failed="$$failed signoff-run"; \
	  for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  echo "signoff: 24-channel part failed:$${failed:- none}"; \
	  echo "== x16-signoff"; \
	  $(MAKE) --no-print-directory x16-signoff || failed="$$failed x16-signoff"; \
	  echo "signoff: failed:$${failed:- none}"; \
	  test -z "$$failed"

# LAYOUT PICTURE
# doc/layout.png is drawn from the final DEF by scripts/layout_picture.py, with
# the standard cells coloured by unit, the SRAMs outlined and the pins marked.
PYTHON_EXE ?= /opt/eda/bin/python
PICTURE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
.PHONY: picture
picture:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_picture.py $(RESULTS)/7_eco.def \
	  $(PROJECT_ROOT)/doc/layout.png $(PICTURE_LEFS)

# ECO
# Timing repair on the routed design, at both corners, into 7_eco.odb, .def,
# .v, .spef and .gds. Where every check meets its margin, the input is written
# out unchanged. eco-stage runs it when its inputs' content has changed.
# ECO_SDC can name other constraints, such as a copy with a shorter clock,
# to rehearse the repair.
ECO_SDC ?= $(SDC)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 3
ECO_ROUNDS ?= 3
ECO_INPUT = $(RESULTS)/6_final.odb
ECO_OUTPUT = $(RESULTS)/7_eco
ECO_LOG = $(subst /results/,/logs/,$(RESULTS))/7_eco.log
ECO_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_LAYER_TECH = $(subst /results/,/objects/,$(RESULTS))/klayout.lyt
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco
eco:
	@test -e $(ECO_INPUT) || { echo "eco: no routed database in $(RESULTS)"; exit 1; }
	@mkdir -p $(dir $(ECO_LOG))
	@echo "eco: $(ECO_INPUT), constraints $(ECO_SDC), log $(ECO_LOG)"
	@ECO_DATABASE=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) ECO_SDC=$(ECO_SDC) \
	  ECO_SPEF=$(RESULTS)/6_final.spef \
	  ECO_SLOW_LIBS='$(CLOCK_SLOW_LIBS)' ECO_FAST_LIBS='$(CLOCK_FAST_LIBS)' \
	  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_THREADS=$(NUM_CORES) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/flow/eco.tcl > $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }
	@grep '^eco.tcl:' $(ECO_LOG)
	@echo "eco: merging $(ECO_OUTPUT).gds"
	@test -e $(ECO_LAYER_TECH) || { echo "eco: no $(ECO_LAYER_TECH), run the flow's gds step first"; exit 1; }
	@GDS_ALLOW_EMPTY='fakeram.*' $(PIN) klayout -zz -rd design_name=burbot_dbf -rd in_def=$(ECO_OUTPUT).def \
	  -rd in_files='$(ECO_GDS_FILES)' -rd seal_file= -rd out_file=$(ECO_OUTPUT).gds \
	  -rd tech_file=$(ECO_LAYER_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(dir $(ECO_LOG))7_eco_gds.log 2>&1 \
	  || { tail -20 $(dir $(ECO_LOG))7_eco_gds.log; exit 1; }

ECO_STAMP = $(ECO_OUTPUT).inputs
.PHONY: eco-stage
eco-stage:
	@hash="$$(cat $(ECO_INPUT) $(RESULTS)/6_final.spef $(PROJECT_ROOT)/flow/eco.tcl $(ECO_SDC) | sha256sum | cut -c1-64) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS)"; \
	  if [ -e $(ECO_OUTPUT).gds ] && [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	    echo "eco: $(ECO_OUTPUT) is current"; \
	  else \
	    rm -f $(ECO_STAMP) $(ECO_OUTPUT).gds && $(MAKE) --no-print-directory eco && echo "$$hash" > $(ECO_STAMP); \
	  fi

# HAND-OFF
# Views for chip integration, from the last database of the flow: the merged
# GDS and DEF, an abstract, Liberty models and SPEF at both corners, netlists
# with and without supplies, and the integration constraints.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_DATABASE ?= $(RESULTS)/7_eco.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DATABASE)).gds
HANDOFF_DEF ?= $(basename $(HANDOFF_DATABASE)).def
# The flow's SPEF is copied where the database has one of its own name, and
# the slow corner's session extracts the database otherwise. The platform's
# rules hold one model, so the fast corner takes the same parasitics.
HANDOFF_SPEF ?= $(wildcard $(basename $(HANDOFF_DATABASE)).spef)
HANDOFF_WORK = $(HANDOFF_DIR)/work
# Models are written from a copy of the constraints without driving cells,
# so that no arc takes in a cell of the slow library ahead of a port.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/burbot_dbf_undriven.sdc
HANDOFF_VIEWS = burbot_dbf.lef burbot_dbf_ss.lib burbot_dbf_ff.lib
VIEWS_DIR = $(PROJECT_ROOT)/views
# The released part ships SS and FF models. A level that also ships a TT
# model adds tt and names its libraries in HANDOFF_TYPICAL_LIBS.
HANDOFF_CORNERS ?= ss ff
HANDOFF_TYPICAL_LIBS ?=

.PHONY: handoff handoff-check handoff-views
handoff:
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_SPEF) $(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS); do \
	  test -e $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(HANDOFF_DATABASE) into $(HANDOFF_DIR), parasitics $(or $(HANDOFF_SPEF),extracted)"
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/burbot_dbf.gds
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/burbot_dbf.def
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC) > $(HANDOFF_MODEL_SDC)
	@! grep -n set_driving_cell $(HANDOFF_MODEL_SDC) || { echo "handoff: a driving cell is left in $(HANDOFF_MODEL_SDC)"; exit 1; }
	@echo "handoff: abstract, netlists and integration constraints"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  HANDOFF_LIBS='$(CLOCK_SLOW_LIBS)' \
	  $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^handoff_views:' $(HANDOFF_WORK)/views.log || true
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    ss) libs='$(CLOCK_SLOW_LIBS)'; spef='$(HANDOFF_SPEF)' ;; \
	    tt) libs='$(HANDOFF_TYPICAL_LIBS)'; spef=$(HANDOFF_DIR)/burbot_dbf_ss.spef ;; \
	    *) libs='$(CLOCK_FAST_LIBS)'; spef=$(HANDOFF_DIR)/burbot_dbf_ss.spef ;; \
	  esac; \
	  test -n "$$libs" || { echo "handoff: no libraries for the $$corner corner"; exit 1; }; \
	  echo "handoff: $$corner model and parasitics"; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	    HANDOFF_SPEF_SOURCE=$$spef HANDOFF_SPEF=$(HANDOFF_DIR)/burbot_dbf_$$corner.spef \
	    HANDOFF_RC_TCL=$(PLATFORM_DIR)/setRC.tcl HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    HANDOFF_LIBERTY=$(HANDOFF_DIR)/burbot_dbf_$$corner.lib \
	    $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	  grep '^handoff_model:' $(HANDOFF_WORK)/model_$$corner.log; \
	done
	@cd $(HANDOFF_DIR) && ls -l burbot_dbf*

# Abstract and models into views/, to be committed
handoff-views:
	@for view in $(HANDOFF_VIEWS); do test -e $(HANDOFF_DIR)/$$view || { echo "handoff-views: no $(HANDOFF_DIR)/$$view"; exit 1; }; done
	mkdir -p $(VIEWS_DIR)
	cd $(HANDOFF_DIR) && cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/

# Liberty models against the layout's own timing at sample ports of each
# interface, at both corners. LIBERTY_CHECK_MODELS can name another folder
# of models.
LIBERTY_CHECK_MODELS ?= $(HANDOFF_DIR)
LIBERTY_CHECK_INPUTS ?= smp_in_data[0] smp_in_data[511] smp_in_valid prm_in_data[0] prm_in_valid flt_out_ready \
  s_axi_awaddr[2] s_axi_wdata[0] s_axi_arvalid
LIBERTY_CHECK_OUTPUTS ?= smp_in_ready prm_in_ready flt_out_data[0] flt_out_data[511] flt_out_valid \
  s_axi_awready s_axi_rdata[0] s_axi_rvalid
# The load (fF) is the constraints' own. The tolerance (ps) covers reading
# the model's load tables between their points.
LIBERTY_CHECK_LOAD ?= 5
LIBERTY_CHECK_TOLERANCE ?= 2
handoff-check:
	@failed=""; for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs='$(CLOCK_SLOW_LIBS)'; else libs='$(CLOCK_FAST_LIBS)'; fi; \
	  log=$(HANDOFF_WORK)/liberty_check_$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DATABASE=$(HANDOFF_DATABASE) CHECK_SDC=$(HANDOFF_MODEL_SDC) \
	    CHECK_SPEF=$(HANDOFF_DIR)/burbot_dbf_$$corner.spef CHECK_INPUTS='$(LIBERTY_CHECK_INPUTS)' \
	    CHECK_OUTPUTS='$(LIBERTY_CHECK_OUTPUTS)' CHECK_LOAD=$(LIBERTY_CHECK_LOAD) \
	    $(PIN) $(ROUTER_EXE) -exit $(PROJECT_ROOT)/scripts/liberty_check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; failed="$$failed $$corner"; continue; }; \
	  python3 $(PROJECT_ROOT)/scripts/liberty_check.py --liberty $(LIBERTY_CHECK_MODELS)/burbot_dbf_$$corner.lib \
	    --timing $$log --inputs '$(LIBERTY_CHECK_INPUTS)' --outputs '$(LIBERTY_CHECK_OUTPUTS)' \
	    --tolerance $(LIBERTY_CHECK_TOLERANCE) || failed="$$failed $$corner"; \
	done; \
	echo "handoff-check: failed corners:$${failed:- none}"; \
	test -z "$$failed"

# 96-CHANNEL PART
# Its levels (the two hardened engines and the top) build under build/x16
# from the make includes in flow/x16, whose variables all start with X16_.
include $(sort $(wildcard $(PROJECT_ROOT)/flow/x16/*.mk))
