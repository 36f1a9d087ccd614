# CI OF THE 96-CHANNEL PART
# The extra bench held to its generator, the bench at 16 lanes, every
# level through detailed routing (the top's route held to no router
# violation and a wire on every net), sign-off's early check on each level's
# placed layout, the flow gate and the floorplan and scan check at each
# level, equivalence of each level, and the 24-channel part held to its
# recorded layout.
X16_CI_STEPS = compare-layout x16-roi-bench-check x16-bench-signoff x16-engines-final x16-early-vedge x16-early-hedge \
  x16-flow-gate-vedge x16-flow-gate-hedge x16-check-floorplan-vedge x16-check-floorplan-hedge \
  x16-top-route x16-top-route-check x16-early-top x16-flow-gate-top x16-check-floorplan-top x16-equivalence

X16_CI_DIR = $(BUILD)/x16/ci
X16_BENCH_OUT ?= $(BUILD)/x16/signoff_bench
X16_EARLY_RESULTS_vedge = $(BUILD)/x16/vedge/flow/results/asap7/dbf_vedge/base
X16_EARLY_RESULTS_hedge = $(BUILD)/x16/hedge/flow/results/asap7/dbf_hedge/base
X16_EARLY_RESULTS_top = $(BUILD)/x16/top/flow/results/asap7/burbot_dbf/base
X16_EARLY_CONFIG_vedge = signoff/dbf_vedge.toml
X16_EARLY_CONFIG_hedge = signoff/dbf_hedge.toml
X16_EARLY_CONFIG_top = signoff/burbot_dbf_x16.toml

.PHONY: x16-roi-bench x16-roi-bench-check x16-bench-signoff x16-engines-final x16-early-vedge x16-early-hedge x16-early-top x16-ci

# The extra bench of the 96-channel part is written from the design's
# bench; CI holds the committed copy to what the script writes.
x16-roi-bench:
	python3 $(PROJECT_ROOT)/scripts/roi_bench.py

x16-roi-bench-check:
	python3 $(PROJECT_ROOT)/scripts/roi_bench.py --check

x16-bench-signoff:
	cd $(PROJECT_ROOT) && signoff run $(X16_EARLY_CONFIG_top) --only lock,design,bench,coverage,mutants --out $(X16_BENCH_OUT)

# Both engines are built side by side, each on its own cores, to their
# final stage, for their GDS, and each fails on a router violation or a
# net without wires, since both route clean.
x16-engines-final:
	@mkdir -p $(BUILD)/x16
	@$(MAKE) --no-print-directory x16-vedge-final x16-vedge-insertion x16-vedge-route-check > $(BUILD)/x16/vedge_route.log 2>&1 & vedge=$$!; \
	  $(MAKE) --no-print-directory x16-hedge-final x16-hedge-insertion x16-hedge-route-check > $(BUILD)/x16/hedge_route.log 2>&1 & hedge=$$!; \
	  status=0; wait $$vedge || status=1; wait $$hedge || status=1; \
	  tail -n 3 $(BUILD)/x16/vedge_route.log $(BUILD)/x16/hedge_route.log; exit $$status

x16-early-vedge x16-early-hedge x16-early-top: x16-early-%:
	@test -e $(X16_EARLY_RESULTS_$*)/3_place.odb || { echo "x16-early-$*: no placed database in $(X16_EARLY_RESULTS_$*)"; exit 1; }
	@mkdir -p $(X16_CI_DIR)/$*
	EXPORT_DATABASE=$(X16_EARLY_RESULTS_$*)/3_place.odb EXPORT_DEF=$(X16_CI_DIR)/$*/3_place.def \
	  $(PIN) $(EXPORT_COMMAND) > $(X16_CI_DIR)/$*/export.log 2>&1 || { tail -20 $(X16_CI_DIR)/$*/export.log; exit 1; }
	cd $(PROJECT_ROOT) && signoff run $(X16_EARLY_CONFIG_$*) --early $(X16_CI_DIR)/$*/3_place.def --out $(X16_CI_DIR)/$*/early

# FLOW GATE AND FLOORPLAN CHECK
# The released part's flow gate on each level's routed database, and its
# floorplan and scan check on the placed one. A miss passes only where
# signoff/pending lists it under the level's own key (such as
# x16-flow-gate/top/setup or x16-check-floorplan/top/utilization). A
# listed slack or violation count still fails once it reads worse than the
# first figure of its row, and a row under such a key that covers no miss
# fails the step.
X16_CI_LOGS_vedge = $(X16_vedge_LOGS)
X16_CI_LOGS_hedge = $(X16_hedge_LOGS)
X16_CI_LOGS_top = $(X16_TOP_LOGS)

.PHONY: x16-flow-gate-vedge x16-flow-gate-hedge x16-flow-gate-top \
  x16-check-floorplan-vedge x16-check-floorplan-hedge x16-check-floorplan-top

x16-flow-gate-vedge x16-flow-gate-hedge x16-flow-gate-top: x16-flow-gate-%:
	$(MAKE) --no-print-directory flow-gate RESULTS=$(X16_OWN_RESULTS_$*) FLOW_LOGS=$(X16_CI_LOGS_$*) \
	  SDC=$(X16_OWN_SDC_$*) CLOCK_SLOW_LIBS='$(strip $(X16_OWN_SLOW_LIBS_$*))' \
	  CLOCK_FAST_LIBS='$(strip $(X16_OWN_FAST_LIBS_$*))' LAYOUT_DIR=$(X16_CI_DIR)/$*/layout \
	  FLOW_GATE_ARGS='--key x16-flow-gate/$*'

x16-check-floorplan-vedge x16-check-floorplan-hedge x16-check-floorplan-top: x16-check-floorplan-%:
	@test -e $(X16_OWN_RESULTS_$*)/3_place.odb || { echo "x16-check-floorplan-$*: no placed database in $(X16_OWN_RESULTS_$*)"; exit 1; }
	$(MAKE) --no-print-directory RESULTS=$(X16_OWN_RESULTS_$*) LAYOUT_DIR=$(X16_CI_DIR)/$*/layout \
	  $(X16_CI_DIR)/$*/layout/2_floorplan.def $(X16_CI_DIR)/$*/layout/3_place.def
	$(call X16_FLOORPLAN_CHECK,$*,$(X16_CI_DIR)/$*/layout) --pending $(PENDING) --key x16-check-floorplan/$*

x16-ci:
	@passed=0; failed=""; for step in $(X16_CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "x16-ci: failed steps:$${failed:- none}"; \
	echo "x16-ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
