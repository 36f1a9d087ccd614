# SIMULATION
# Bench and model self-test in Verilator, as sign-off runs them, and the same bench in Poppy.
SIM_BUILD ?= build/tb
SIM_RTL ?= rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_CELL_MODELS = tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv
SIM_BENCH = model/dbf_model_pkg.sv tb/dbf_stimulus_pkg.sv tb/burbot_dbf_tb.sv
SIM_MODEL_TEST = model/dbf_model_pkg.sv tb/dbf_stimulus_pkg.sv tb/dbf_model_tb.sv
SIM_PERIOD_NS = 0.712
SIM_RUNS = test=workload,seed=1 test=stress,seed=2 test=stress,seed=3 test=filter,seed=4 \
           test=registers,seed=5 test=core_reset,seed=6 test=axi_reset,seed=7 test=both_resets,seed=8 \
           test=alignment,seed=9
SIM_SEED ?= 1
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8

.PHONY: sim-model sim-bench sim-bench-build sim-poppy

sim-model:
	mkdir -p $(SIM_BUILD)/model
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dbf_model_tb --Mdir $(SIM_BUILD)/model -o model_tb $(SIM_MODEL_TEST)
	$(SIM_BUILD)/model/model_tb

sim-bench-build:
	mkdir -p $(SIM_BUILD)/bench
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module burbot_dbf_tb --Mdir $(SIM_BUILD)/bench -o bench \
	  $(SIM_RTL) $(SIM_CELL_MODELS) $(SIM_BENCH)

# Every run must end with BENCH PASS
sim-bench: sim-bench-build
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(SIM_BUILD)/bench/bench $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/bench/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/bench/$$run.log | grep -v '^FIGURE ' | tail -1); \
	  echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state run from a random start of the design's registers
sim-poppy:
	mkdir -p $(SIM_BUILD)/poppy
	printf '%s\n' $(SIM_RTL) $(SIM_CELL_MODELS) $(SIM_BENCH) > $(SIM_BUILD)/poppy/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top burbot_dbf_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	    --two-state=random:$(SIM_SEED) --two-state-module burbot_dbf $$args +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_BUILD)/poppy/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -E 'BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy/$$run.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(SIM_BUILD)/poppy/$$run.log || status=1; \
	done; exit $$status
