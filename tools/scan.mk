# SIMULATOR CHECKS
# Scan shift on the routed netlist and the four-state run of the RTL, both in poppy.
CHECK_BUILD ?= $(BUILD)/checks
CELL_MODEL_HOME ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_DIR = $(CHECK_BUILD)/cell_models
CELL_MODEL_GROUPS = AO INVBUF OA SEQ SIMPLE
# Threads of each simulation, left to the simulator when empty
CHECK_SIM_THREADS ?=
CHECK_SIM_OPTIONS = $(if $(CHECK_SIM_THREADS),--threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS))

# CELL MODELS
# The kit models RVT only. LVT and SLVT copies are made at run time by
# renaming the cells, since the three flavours share one function.
.PHONY: cell-models
cell-models:
	@mkdir -p $(CELL_MODEL_DIR)
	@for group in $(CELL_MODEL_GROUPS); do \
	  source=$$(ls $(CELL_MODEL_HOME)/asap7sc7p5t_$${group}_RVT_*.v 2>/dev/null | head -1); \
	  test -n "$$source" || { echo "cell-models: no RVT model of $$group in $(CELL_MODEL_HOME)"; exit 1; }; \
	  cp $$source $(CELL_MODEL_DIR)/$${group}_R.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(CELL_MODEL_DIR)/$${group}_$$vt.v; \
	  done; \
	done
	@ls $(CELL_MODEL_DIR)/*.v > $(CELL_MODEL_DIR)/models.f

# SCAN SHIFT
# The netlist is exported again whenever the chosen database is newer.
SCAN_RESULTS ?= $(RESULTS)
SCAN_DIR = $(CHECK_BUILD)/scan
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.csv
SCAN_SEED ?= 1
SCAN_PORTS ?= 32
SCAN_BENCH ?= $(PROJECT_ROOT)/tests/scan_shift_tb.sv
SCAN_TOP ?= scan_shift_tb
SCAN_MODELS ?= $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv
SCAN_DEFINES ?=
# Hardened blocks that the netlist instantiates, as MODULE=DATABASE. Each
# block's netlist is exported from its own database beside the level's, and
# SCAN_CHAIN_ARGS gives the chain list script the blocks' chain lists.
SCAN_BLOCKS ?=
SCAN_CHAIN_ARGS ?=

.PHONY: scan-shift
scan-shift: cell-models
	@mkdir -p $(SCAN_DIR)
	@database=$$(ls -t $(SCAN_RESULTS)/7_eco.odb $(SCAN_RESULTS)/5_route.odb 2>/dev/null | head -1); \
	  test -n "$$database" || { echo "scan-shift: no routed database in $(SCAN_RESULTS)"; exit 1; }; \
	  echo "scan-shift: netlist of $$database"; \
	  if [ ! -e $(SCAN_DIR)/routed.v ] || [ $$database -nt $(SCAN_DIR)/routed.v ] \
	      || [ "$$(cat $(SCAN_DIR)/routed.source 2>/dev/null)" != "$$database" ]; then \
	    rm -f $(SCAN_DIR)/routed.v; \
	    EXPORT_DATABASE=$$database EXPORT_VERILOG=$(SCAN_DIR)/routed.v.partial $(PIN) $(EXPORT_COMMAND) \
	      > $(SCAN_DIR)/export.log 2>&1 || { tail -20 $(SCAN_DIR)/export.log; exit 1; }; \
	    mv $(SCAN_DIR)/routed.v.partial $(SCAN_DIR)/routed.v; echo $$database > $(SCAN_DIR)/routed.source; \
	  fi
	@for block in $(SCAN_BLOCKS); do \
	  module=$${block%%=*}; database=$${block#*=}; netlist=$(SCAN_DIR)/$$module.v; \
	  test -e $$database || { echo "scan-shift: no database $$database of block $$module"; exit 1; }; \
	  echo "scan-shift: block $$module from $$database"; \
	  if [ ! -e $$netlist ] || [ $$database -nt $$netlist ] || [ "$$(cat $$netlist.source 2>/dev/null)" != "$$database" ]; then \
	    rm -f $$netlist; \
	    EXPORT_DATABASE=$$database EXPORT_VERILOG=$$netlist.partial $(PIN) $(EXPORT_COMMAND) \
	      > $(SCAN_DIR)/export_$$module.log 2>&1 || { tail -20 $(SCAN_DIR)/export_$$module.log; exit 1; }; \
	    mv $$netlist.partial $$netlist; echo $$database > $$netlist.source; \
	  fi; \
	done
	python3 $(PROJECT_ROOT)/scripts/scan_chain_list.py --chains $(SCAN_CHAINS) --count $(SCAN_PORTS) --out $(SCAN_DIR)/chains.txt $(SCAN_CHAIN_ARGS)
	cat $(CELL_MODEL_DIR)/models.f > $(SCAN_DIR)/files.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_DIR)/routed.v \
	  $(foreach block,$(SCAN_BLOCKS),$(SCAN_DIR)/$(firstword $(subst =, ,$(block))).v) $(SCAN_BENCH) >> $(SCAN_DIR)/files.f
	@status=0; $(PIN) $(POPPY) sim -f $(SCAN_DIR)/files.f --top $(SCAN_TOP) --timescale 1ns/1ps -nospecify \
	  $(addprefix -D,$(SCAN_DEFINES)) $(CHECK_SIM_OPTIONS) \
	  --seed $(SCAN_SEED) +chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED) > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	  grep -E '^scan-shift: chain .* FAIL' $(SCAN_DIR)/sim.log; \
	  grep -q '^scan-shift: all $(SCAN_PORTS) chains pass' $(SCAN_DIR)/sim.log || status=1; \
	  tail -1 $(SCAN_DIR)/sim.log; \
	  if [ $$status -ne 0 ]; then echo "scan-shift: FAIL, log in $(SCAN_DIR)/sim.log"; exit 1; fi; \
	  echo "scan-shift: PASS"

# UNKNOWN CONTROL OUTPUTS
# Four states and no --two-state option, so every register starts at X.
XCHECK_DIR = $(CHECK_BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
XCHECK_MODELS ?= $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv $(PROJECT_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv
XCHECK_BENCH ?= $(PROJECT_ROOT)/tests/xcheck_tb.sv
XCHECK_TOP ?= xcheck_tb
XCHECK_DEFINES ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	@status=0; $(PIN) $(POPPY) sim -f $(XCHECK_DIR)/files.f --top $(XCHECK_TOP) --timescale 1ns/1ps --seed $(XCHECK_SEED) \
	  $(addprefix -D,$(XCHECK_DEFINES)) $(CHECK_SIM_OPTIONS) \
	  +seed=$(XCHECK_SEED) > $(XCHECK_DIR)/sim.log 2>&1 || status=1; \
	  grep '^XCHECK ERROR' $(XCHECK_DIR)/sim.log | head -20; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log || status=1; \
	  if [ $$status -ne 0 ]; then tail -3 $(XCHECK_DIR)/sim.log; echo "xcheck: FAIL, log in $(XCHECK_DIR)/sim.log"; exit 1; fi; \
	  echo "xcheck: PASS"
