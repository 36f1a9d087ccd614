# 96-CHANNEL PART, OWN CHECKS OF EACH LEVEL
# The released part's own checks on both engines and the top. Each runs
# through the released target with the level's files, except the floorplan
# check, whose target names the released part's settings and runs its
# script here on the level's own.
X16_OWN_LEVELS = vedge hedge top
X16_OWN_CHECKS = scan-shift xcheck slvt-share check-floorplan grid-share clock-report
X16_OWN_CPUS ?= 12-14
X16_OWN_THREADS ?= 2
X16_OWN_DIR ?= $(BUILD)/x16/own_checks
X16_OWN_PIN = $(if $(X16_OWN_CPUS),taskset -c $(X16_OWN_CPUS))

# LEVELS
X16_OWN_RESULTS_vedge = $(BUILD)/x16/vedge/flow/results/asap7/dbf_vedge/base
X16_OWN_RESULTS_hedge = $(BUILD)/x16/hedge/flow/results/asap7/dbf_hedge/base
X16_OWN_RESULTS_top = $(BUILD)/x16/top/flow/results/asap7/burbot_dbf/base
X16_OWN_CONFIG_vedge = $(PROJECT_ROOT)/flow/x16/vedge/config.mk
X16_OWN_CONFIG_hedge = $(PROJECT_ROOT)/flow/x16/hedge/config.mk
X16_OWN_CONFIG_top = $(PROJECT_ROOT)/flow/x16/top/config.mk
X16_OWN_SDC_vedge = $(X16_ENGINE_SDC)
X16_OWN_SDC_hedge = $(X16_ENGINE_SDC)
X16_OWN_SDC_top = $(SDC)
X16_OWN_SLOW_LIBS_vedge = $(X16_ENGINE_SLOW_LIBS)
X16_OWN_SLOW_LIBS_hedge = $(X16_ENGINE_SLOW_LIBS)
X16_OWN_SLOW_LIBS_top = $(X16_TOP_SLOW_LIBS)
X16_OWN_FAST_LIBS_vedge = $(X16_ENGINE_FAST_LIBS)
X16_OWN_FAST_LIBS_hedge = $(X16_ENGINE_FAST_LIBS)
X16_OWN_FAST_LIBS_top = $(X16_TOP_FAST_LIBS)
X16_OWN_LEFS_vedge = $(CHECK_LEFS)
X16_OWN_LEFS_hedge = $(CHECK_LEFS)
X16_OWN_LEFS_top = $(CHECK_LEFS) $(X16_TOP_ENGINE_LEFS)

# ENGINES IN THE TOP
# Instance and level of each engine. The top's chains 0 to 7 run through
# the engines' chains, as its stitch lists in scan_chains_engines.csv.
X16_OWN_ENGINES = u_vedge:vedge u_hedge:hedge
X16_OWN_ENGINE_LEVEL = $(word 2,$(subst :, ,$(1)))
X16_OWN_BLOCK_CHAINS = --blocks $(X16_OWN_RESULTS_top)/scan_chains_engines.csv \
  $(foreach engine,$(X16_OWN_ENGINES),--block $(firstword $(subst :, ,$(engine)))=$(X16_OWN_RESULTS_$(call X16_OWN_ENGINE_LEVEL,$(engine)))/scan_chains.csv)
X16_OWN_BLOCK_NETLISTS = $(foreach engine,$(X16_OWN_ENGINES),dbf_$(call X16_OWN_ENGINE_LEVEL,$(engine))=$(X16_OWN_RESULTS_$(call X16_OWN_ENGINE_LEVEL,$(engine)))/7_eco.odb)

# SIMULATIONS
# The engines run benches of their own, each naming its engine by a
# define; RTL is read at 16 lanes.
X16_OWN_SCAN_ARGS_vedge = SCAN_PORTS=4 SCAN_BENCH=$(PROJECT_ROOT)/tests/engine_scan_shift_tb.sv SCAN_TOP=engine_scan_shift_tb \
  SCAN_MODELS= SCAN_DEFINES=DBF_ENGINE=dbf_vedge
X16_OWN_SCAN_ARGS_hedge = SCAN_PORTS=4 SCAN_BENCH=$(PROJECT_ROOT)/tests/engine_scan_shift_tb.sv SCAN_TOP=engine_scan_shift_tb \
  SCAN_MODELS= SCAN_DEFINES=DBF_ENGINE=dbf_hedge
X16_OWN_SCAN_ARGS_top = SCAN_BLOCKS='$(X16_OWN_BLOCK_NETLISTS)' SCAN_CHAIN_ARGS='$(X16_OWN_BLOCK_CHAINS)'
X16_OWN_XCHECK_ARGS_vedge = XCHECK_RTL='$(X16_vedge_RTL)' XCHECK_MODELS=$(PROJECT_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  XCHECK_BENCH=$(PROJECT_ROOT)/tests/engine_xcheck_tb.sv XCHECK_TOP=engine_xcheck_tb XCHECK_DEFINES='$(X16_DEFINES) DBF_ENGINE=dbf_vedge'
X16_OWN_XCHECK_ARGS_hedge = XCHECK_RTL='$(X16_hedge_RTL)' XCHECK_MODELS=$(PROJECT_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv \
  XCHECK_BENCH=$(PROJECT_ROOT)/tests/engine_xcheck_tb.sv XCHECK_TOP=engine_xcheck_tb XCHECK_DEFINES='$(X16_DEFINES) DBF_ENGINE=dbf_hedge'
X16_OWN_XCHECK_ARGS_top = XCHECK_DEFINES='$(X16_DEFINES)'

# CLOCKS
# The engines have core_clk alone, on their clk pin, and their clock,
# reset and test pins are left out of the port registers. At the top each
# engine's clock pin counts as its registers, one insertion delay later.
X16_OWN_CLOCK_ENV_vedge = CLOCK_NAMES=core_clk CLOCK_TEST_PORTS='clk rst scan_en test_mode scan_in* scan_out*'
X16_OWN_CLOCK_ENV_hedge = $(X16_OWN_CLOCK_ENV_vedge)
X16_OWN_CLOCK_ENV_top = CLOCK_BLOCKS='$(foreach engine,$(X16_OWN_ENGINES),dbf_$(call X16_OWN_ENGINE_LEVEL,$(engine))=$(PROJECT_ROOT)/views/x16/$(call X16_OWN_ENGINE_LEVEL,$(engine))/insertion.txt)'

X16_OWN_MAKE = $(MAKE) --no-print-directory CPUS=$(X16_OWN_CPUS) CHECK_SIM_THREADS=$(X16_OWN_THREADS)

# FLOORPLAN CHECK
# Level $(1), on the floorplan and placed DEFs in folder $(2). CI runs it
# too (flow/x16/ci.mk).
X16_FLOORPLAN_CHECK = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(2)/3_place.def \
  --floorplan-def $(2)/2_floorplan.def $(foreach lef,$(X16_OWN_LEFS_$(1)),--lef $(lef)) --config $(X16_OWN_CONFIG_$(1)) \
  --chains $(firstword $(wildcard $(X16_OWN_RESULTS_$(1))/scan_chains_placed.csv) $(X16_OWN_RESULTS_$(1))/scan_chains.csv) \
  $(if $(filter top,$(1)),$(X16_OWN_BLOCK_CHAINS))

# CHECKS OF A LEVEL
# Every layout check reads the level's final database. The floorplan check
# reads the chain list of the placed design, and at the top the engines'
# own chain lists.
define X16_OWN_RULES
.PHONY: x16-own-checks-$(1) $(foreach check,$(X16_OWN_CHECKS),x16-own-$(check)-$(1)) x16-own-final-$(1)

x16-own-final-$(1):
	@test -e $$(X16_OWN_RESULTS_$(1))/7_eco.odb || { echo "x16-own-checks-$(1): no final database $$(X16_OWN_RESULTS_$(1))/7_eco.odb"; exit 1; }

x16-own-scan-shift-$(1): x16-own-final-$(1)
	$$(X16_OWN_MAKE) scan-shift CHECK_BUILD=$$(X16_OWN_DIR)/$(1) SCAN_RESULTS=$$(X16_OWN_RESULTS_$(1)) $$(X16_OWN_SCAN_ARGS_$(1))

x16-own-xcheck-$(1):
	$$(X16_OWN_MAKE) xcheck CHECK_BUILD=$$(X16_OWN_DIR)/$(1) $$(X16_OWN_XCHECK_ARGS_$(1))

x16-own-slvt-share-$(1): x16-own-final-$(1)
	$$(X16_OWN_MAKE) slvt-share SLVT_DEF=$$(X16_OWN_RESULTS_$(1))/7_eco.def

x16-own-check-floorplan-$(1): x16-own-final-$(1)
	$$(X16_OWN_MAKE) RESULTS=$$(X16_OWN_RESULTS_$(1)) LAYOUT_DIR=$$(X16_OWN_DIR)/$(1)/layout \
	  $$(X16_OWN_DIR)/$(1)/layout/2_floorplan.def $$(X16_OWN_DIR)/$(1)/layout/3_place.def
	$$(call X16_FLOORPLAN_CHECK,$(1),$$(X16_OWN_DIR)/$(1)/layout)

x16-own-grid-share-$(1): x16-own-final-$(1)
	$$(X16_OWN_MAKE) grid-share RESULTS=$$(X16_OWN_RESULTS_$(1)) LAYOUT_DIR=$$(X16_OWN_DIR)/$(1)/layout

x16-own-clock-report-$(1): x16-own-final-$(1)
	@echo "clock-report: $(1) with the constraints $$(notdir $$(X16_OWN_SDC_$(1))), record in $$(X16_OWN_DIR)/$(1)/clock_report.txt"
	@$$(X16_OWN_CLOCK_ENV_$(1)) $$(X16_OWN_MAKE) clock-report CHECK_BUILD=$$(X16_OWN_DIR)/$(1) \
	  CHECK_RESULTS=$$(X16_OWN_RESULTS_$(1)) SDC=$$(X16_OWN_SDC_$(1)) \
	  CLOCK_SLOW_LIBS='$$(strip $$(X16_OWN_SLOW_LIBS_$(1)))' CLOCK_FAST_LIBS='$$(strip $$(X16_OWN_FAST_LIBS_$(1)))' \
	  CLOCK_RECORD=$$(X16_OWN_DIR)/$(1)/clock_report.txt

# Every check runs, and the level fails if any of them failed
x16-own-checks-$(1):
	@failed=""; for check in $$(X16_OWN_CHECKS); do \
	  echo "== x16 $(1) $$$$check"; start=$$$$(date +%s); \
	  $$(X16_OWN_PIN) $$(MAKE) --no-print-directory x16-own-$$$$check-$(1) || failed="$$$$failed $$$$check"; \
	  echo "== x16 $(1) $$$$check took $$$$(( $$$$(date +%s) - start )) s"; \
	done; \
	echo "x16-own-checks-$(1): failed:$$$${failed:- none}"; \
	test -z "$$$$failed"
endef

$(foreach level,$(X16_OWN_LEVELS),$(eval $(call X16_OWN_RULES,$(level))))

.PHONY: x16-own-checks
x16-own-checks:
	@failed=""; for level in $(X16_OWN_LEVELS); do \
	  $(MAKE) --no-print-directory x16-own-checks-$$level || failed="$$failed $$level"; \
	done; \
	echo "x16-own-checks: failed levels:$${failed:- none}"; \
	test -z "$$failed"
