# CI OF THE 96-CHANNEL PART
# The extra bench held to its generator, the bench at 16 lanes, every
# level through detailed routing (the top's route held to no router
# violation and a wire on every net), sign-off's early check on each level's
# placed layout, equivalence of each level, and the released part held to
# Release 1.1.
X16_CI_STEPS = compare-released x16-roi-bench-check x16-bench-signoff x16-engines-final x16-early-vedge x16-early-hedge \
  x16-top-route x16-top-route-check x16-early-top x16-equivalence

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

x16-ci:
	@passed=0; failed=""; for step in $(X16_CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "x16-ci: failed steps:$${failed:- none}"; \
	echo "x16-ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"
