# SIMULATOR CHECKS
# Scan shift on the routed netlist and the four-state run of the RTL, both in poppy.
CHECK_BUILD ?= $(BUILD)/checks
CELL_MODEL_HOME ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_DIR = $(CHECK_BUILD)/cell_models
CELL_MODEL_GROUPS = AO INVBUF OA SEQ SIMPLE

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
SCAN_PORTS = 32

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
	python3 $(PROJECT_ROOT)/scripts/scan_chain_list.py --chains $(SCAN_CHAINS) --count $(SCAN_PORTS) --out $(SCAN_DIR)/chains.txt
	cat $(CELL_MODEL_DIR)/models.f > $(SCAN_DIR)/files.f
	printf '%s\n' $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv $(SCAN_DIR)/routed.v \
	  $(PROJECT_ROOT)/tests/scan_shift_tb.sv >> $(SCAN_DIR)/files.f
	@status=0; $(PIN) $(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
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

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv $(PROJECT_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
	  $(PROJECT_ROOT)/tests/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@status=0; $(PIN) $(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
	  +seed=$(XCHECK_SEED) > $(XCHECK_DIR)/sim.log 2>&1 || status=1; \
	  grep '^XCHECK ERROR' $(XCHECK_DIR)/sim.log | head -20; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log || status=1; \
	  if [ $$status -ne 0 ]; then tail -3 $(XCHECK_DIR)/sim.log; echo "xcheck: FAIL, log in $(XCHECK_DIR)/sim.log"; exit 1; fi; \
	  echo "xcheck: PASS"
