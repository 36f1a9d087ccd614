# 96-CHANNEL PART, HAND-OFF MODELS AND SIGN-OFF
X16_HANDOFF_LEVELS = vedge hedge top
X16_HANDOFF_CORNERS = ss ff
X16_HANDOFF_CPUS ?= 12-14
X16_HANDOFF_PIN = $(if $(X16_HANDOFF_CPUS),taskset -c $(X16_HANDOFF_CPUS))
X16_HANDOFF_CHECK_DIR = $(X16_CHECK_DIR)/handoff

# ENGINE PORTS
# Samples at both ends of each bus, the edge record, reset and results.
# Every output of the engine constraints carries 5 fF.
X16_HANDOFF_ENGINE_INPUTS = edge_valid edge_bs[0] edge_alpha[0] edge_p[0] edge_p[511] edge_q[0] edge_q[511] rst
X16_HANDOFF_ENGINE_OUTPUTS = result_p[0] result_p[511] result_q[0] result_q[511]
X16_HANDOFF_ENGINE_LOAD = 5

# LEVELS
# One SPEF serves both corners of an engine, as the platform has one RC
# set. X16_HANDOFF_MODELS_<level> can name another folder of models.
X16_HANDOFF_CELL_vedge = dbf_vedge
X16_HANDOFF_CELL_hedge = dbf_hedge
X16_HANDOFF_CELL_top = burbot_dbf
X16_HANDOFF_MODELS_vedge ?= $(X16_vedge_HANDOFF)
X16_HANDOFF_MODELS_hedge ?= $(X16_hedge_HANDOFF)
X16_HANDOFF_MODELS_top ?= $(X16_TOP_HANDOFF)
X16_HANDOFF_DATABASE_vedge = $(X16_vedge_RESULTS)/7_eco.odb
X16_HANDOFF_DATABASE_hedge = $(X16_hedge_RESULTS)/7_eco.odb
X16_HANDOFF_DATABASE_top = $(X16_TOP_ECO_OUTPUT).odb
X16_HANDOFF_SDC_vedge = $(X16_vedge_HANDOFF)/work/dbf_engine_undriven.sdc
X16_HANDOFF_SDC_hedge = $(X16_hedge_HANDOFF)/work/dbf_engine_undriven.sdc
X16_HANDOFF_SDC_top = $(X16_TOP_HANDOFF)/work/burbot_dbf_undriven.sdc
X16_HANDOFF_SPEF_vedge_ss = $(X16_vedge_HANDOFF)/dbf_vedge.spef
X16_HANDOFF_SPEF_vedge_ff = $(X16_vedge_HANDOFF)/dbf_vedge.spef
X16_HANDOFF_SPEF_hedge_ss = $(X16_hedge_HANDOFF)/dbf_hedge.spef
X16_HANDOFF_SPEF_hedge_ff = $(X16_hedge_HANDOFF)/dbf_hedge.spef
X16_HANDOFF_SPEF_top_ss = $(X16_TOP_HANDOFF)/burbot_dbf_ss.spef
X16_HANDOFF_SPEF_top_ff = $(X16_TOP_HANDOFF)/burbot_dbf_ff.spef
X16_HANDOFF_LIBS_vedge_ss = $(X16_ENGINE_SLOW_LIBS)
X16_HANDOFF_LIBS_vedge_ff = $(X16_ENGINE_FAST_LIBS)
X16_HANDOFF_LIBS_hedge_ss = $(X16_ENGINE_SLOW_LIBS)
X16_HANDOFF_LIBS_hedge_ff = $(X16_ENGINE_FAST_LIBS)
X16_HANDOFF_LIBS_top_ss = $(X16_TOP_SLOW_LIBS)
X16_HANDOFF_LIBS_top_ff = $(X16_TOP_FAST_LIBS)
X16_HANDOFF_CLOCKS_vedge = clk
X16_HANDOFF_CLOCKS_hedge = clk
X16_HANDOFF_CLOCKS_top = core_clk axi_clk
X16_HANDOFF_INPUTS_vedge = $(X16_HANDOFF_ENGINE_INPUTS)
X16_HANDOFF_INPUTS_hedge = $(X16_HANDOFF_ENGINE_INPUTS)
X16_HANDOFF_INPUTS_top = $(LIBERTY_CHECK_INPUTS)
X16_HANDOFF_OUTPUTS_vedge = $(X16_HANDOFF_ENGINE_OUTPUTS)
X16_HANDOFF_OUTPUTS_hedge = $(X16_HANDOFF_ENGINE_OUTPUTS)
X16_HANDOFF_OUTPUTS_top = $(LIBERTY_CHECK_OUTPUTS)
X16_HANDOFF_LOAD_vedge = $(X16_HANDOFF_ENGINE_LOAD)
X16_HANDOFF_LOAD_hedge = $(X16_HANDOFF_ENGINE_LOAD)
X16_HANDOFF_LOAD_top = $(LIBERTY_CHECK_LOAD)

# MODEL CHECK OF A LEVEL AT A CORNER
define X16_HANDOFF_CHECK_RULE
X16_HANDOFF_MODEL_$(1)_$(2) = $$(X16_HANDOFF_MODELS_$(1))/$$(X16_HANDOFF_CELL_$(1))_$(2).lib
X16_HANDOFF_LOG_$(1)_$(2) = $$(X16_HANDOFF_CHECK_DIR)/$(1)/liberty_check_$(2).log

.PHONY: x16-handoff-check-$(1)-$(2)
x16-handoff-check-$(1)-$(2):
	@for file in $$(X16_HANDOFF_DATABASE_$(1)) $$(X16_HANDOFF_SDC_$(1)) $$(X16_HANDOFF_SPEF_$(1)_$(2)) \
	    $$(X16_HANDOFF_MODEL_$(1)_$(2)) $$(X16_HANDOFF_LIBS_$(1)_$(2)); do \
	  test -e $$$$file || { echo "x16-handoff-check-$(1)-$(2): no $$$$file"; exit 1; }; \
	done
	@mkdir -p $$(X16_HANDOFF_CHECK_DIR)/$(1)
	@echo "x16-handoff-check-$(1)-$(2): $$(X16_HANDOFF_DATABASE_$(1)), model $$(X16_HANDOFF_MODEL_$(1)_$(2))"
	@CHECK_CORNER=$(2) CHECK_LIBS='$$(strip $$(X16_HANDOFF_LIBS_$(1)_$(2)))' CHECK_DATABASE=$$(X16_HANDOFF_DATABASE_$(1)) \
	  CHECK_SDC=$$(X16_HANDOFF_SDC_$(1)) CHECK_SPEF=$$(X16_HANDOFF_SPEF_$(1)_$(2)) CHECK_CLOCK_PORTS='$$(X16_HANDOFF_CLOCKS_$(1))' \
	  CHECK_INPUTS='$$(X16_HANDOFF_INPUTS_$(1))' CHECK_OUTPUTS='$$(X16_HANDOFF_OUTPUTS_$(1))' CHECK_LOAD=$$(X16_HANDOFF_LOAD_$(1)) \
	  $$(X16_HANDOFF_PIN) $$(ROUTER_EXE) -exit $$(PROJECT_ROOT)/scripts/liberty_check.tcl > $$(X16_HANDOFF_LOG_$(1)_$(2)) 2>&1 \
	  || { tail -20 $$(X16_HANDOFF_LOG_$(1)_$(2)); exit 1; }
	python3 $$(PROJECT_ROOT)/scripts/liberty_check.py --liberty $$(X16_HANDOFF_MODEL_$(1)_$(2)) \
	  --timing $$(X16_HANDOFF_LOG_$(1)_$(2)) --inputs '$$(X16_HANDOFF_INPUTS_$(1))' --outputs '$$(X16_HANDOFF_OUTPUTS_$(1))' \
	  --tolerance $$(LIBERTY_CHECK_TOLERANCE)
endef

$(foreach level,$(X16_HANDOFF_LEVELS),$(foreach corner,$(X16_HANDOFF_CORNERS), \
  $(eval $(call X16_HANDOFF_CHECK_RULE,$(level),$(corner)))))

# Every level runs at both corners, one session at a time
.PHONY: x16-handoff-check
x16-handoff-check:
	@failed=""; for level in $(X16_HANDOFF_LEVELS); do \
	  for corner in $(X16_HANDOFF_CORNERS); do \
	    echo "== x16 $$level $$corner model"; \
	    $(MAKE) --no-print-directory x16-handoff-check-$$level-$$corner || failed="$$failed $$level:$$corner"; \
	  done; \
	done; \
	echo "x16-handoff-check: failed:$${failed:- none}"; \
	test -z "$$failed"

# SIGN-OFF RUNS
# One level at a time, each on the cores that its layout is built on.
# SIGNOFF_FLAGS reaches every run.
X16_SIGNOFF_CONFIG_vedge = signoff/dbf_vedge.toml
X16_SIGNOFF_CONFIG_hedge = signoff/dbf_hedge.toml
X16_SIGNOFF_CONFIG_top = signoff/burbot_dbf_x16.toml
X16_SIGNOFF_OUT_vedge = $(X16_SIGNOFF_DIR)/dbf_vedge
X16_SIGNOFF_OUT_hedge = $(X16_SIGNOFF_DIR)/dbf_hedge
X16_SIGNOFF_OUT_top = $(X16_TOP_RUN)
X16_SIGNOFF_PIN_vedge = $(X16_vedge_PIN)
X16_SIGNOFF_PIN_hedge = $(X16_hedge_PIN)
X16_SIGNOFF_PIN_top = $(X16_TOP_PIN)

.PHONY: x16-signoff-run-vedge x16-signoff-run-hedge x16-signoff-run-top x16-signoff
x16-signoff-run-vedge x16-signoff-run-hedge x16-signoff-run-top: x16-signoff-run-%:
	cd $(PROJECT_ROOT) && $(X16_SIGNOFF_PIN_$*) signoff run $(X16_SIGNOFF_CONFIG_$*) --out $(X16_SIGNOFF_OUT_$*) $(SIGNOFF_FLAGS)

# FULL SIGN-OFF
# Each engine is built to GDS with its views and signed off, then the top,
# and then the checks that read every level. Every step runs whatever
# failed before it.
X16_SIGNOFF_STEPS = x16-vedge-final x16-vedge-handoff x16-signoff-run-vedge \
  x16-hedge-final x16-hedge-handoff x16-signoff-run-hedge \
  x16-top-final x16-top-handoff x16-signoff-run-top \
  x16-own-checks x16-handoff-check x16-flat-timing x16-summed-drop
x16-signoff:
	@failed=""; for step in $(X16_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "x16-signoff: failed:$${failed:- none}"; \
	test -z "$$failed"
