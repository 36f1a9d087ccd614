# LAYOUT EXPORT
# The router's databases are read only by the router, so netlists and DEF
# leave them through its own session.
EXPORT_COMMAND = $(LAYPNR) -exit $(TOOLS_DIR)/export.tcl

# EQUIVALENCE
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_BUDGET_S ?= 1800
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_ENV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_TOP=burbot_dbf \
  EQCHECK_RTL='$(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))' \
  EQCHECK_LIBS='$(SS_LIBS) $(MACRO_LIBS)' EQCHECK_CLOCKS='core_clk axi_clk' \
  EQCHECK_CONSTANTS='scan_en:0 test_mode:0' EQCHECK_REMOVED_PORTS=scan_out \
  EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) EQCHECK_THREADS=$(NUM_CORES)

# The last netlist of the flow is the routed one, else the newest stage
# database. Stages left from an older run are not chosen over a newer one.
FLOW_LAST_DATABASE = $$(ls -t $(RESULTS)/7_eco.odb $(RESULTS)/5_route.odb 2>/dev/null | head -1)
FLOW_NEWEST_DATABASE = $$(ls -t $(RESULTS)/[1-6]_*.odb 2>/dev/null | head -1)

.PHONY: equivalence equivalence-synth
equivalence-synth: $(NETLIST)
	$(EQCHECK_ENV) $(PIN) sh $(TOOLS_DIR)/eqcheck.sh $(NETLIST) $(EQCHECK_STAGES) $(EQCHECK_DIR)/synth

equivalence:
	@database=$(FLOW_LAST_DATABASE); database=$${database:-$(FLOW_NEWEST_DATABASE)}; \
	  test -n "$$database" || { echo "eqcheck: no database in $(RESULTS)"; exit 1; }; \
	  mkdir -p $(EQCHECK_DIR); echo "eqcheck: last netlist from $$database"; \
	  EXPORT_DATABASE=$$database EXPORT_VERILOG=$(EQCHECK_DIR)/flow_last.v \
	    $(PIN) $(EXPORT_COMMAND) > $(EQCHECK_DIR)/export.log 2>&1 || { tail -20 $(EQCHECK_DIR)/export.log; exit 1; }
	$(EQCHECK_ENV) $(PIN) sh $(TOOLS_DIR)/eqcheck.sh $(EQCHECK_DIR)/flow_last.v $(EQCHECK_STAGES) $(EQCHECK_DIR)/flow

# 96-CHANNEL PART
# Each level's last netlist against its RTL at 16 lanes. The top's engines
# are black boxes, compared at their pins through their slow models.
X16_EQCHECK_DIR = $(BUILD)/x16/eqcheck
X16_EQCHECK_RTL_vedge = $(addprefix $(PROJECT_ROOT)/rtl/,dbf_pkg.sv dbf_vedge.sv dbf_filter.sv dbf_clock_gate.sv)
X16_EQCHECK_RTL_hedge = $(addprefix $(PROJECT_ROOT)/rtl/,dbf_pkg.sv dbf_hedge.sv dbf_filter.sv dbf_clock_gate.sv)
X16_EQCHECK_RTL_top = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
X16_EQCHECK_RESULTS_vedge = $(BUILD)/x16/vedge/flow/results/asap7/dbf_vedge/base
X16_EQCHECK_RESULTS_hedge = $(BUILD)/x16/hedge/flow/results/asap7/dbf_hedge/base
X16_EQCHECK_RESULTS_top = $(BUILD)/x16/top/flow/results/asap7/burbot_dbf/base
X16_EQCHECK_TOP_vedge = dbf_vedge
X16_EQCHECK_TOP_hedge = dbf_hedge
X16_EQCHECK_TOP_top = burbot_dbf
X16_EQCHECK_CLOCKS_vedge = clk
X16_EQCHECK_CLOCKS_hedge = clk
X16_EQCHECK_CLOCKS_top = core_clk axi_clk
X16_EQCHECK_LIBS_vedge = $(SS_LIBS)
X16_EQCHECK_LIBS_hedge = $(SS_LIBS)
X16_EQCHECK_LIBS_top = $(SS_LIBS) $(MACRO_LIBS) $(PROJECT_ROOT)/views/x16/dbf_vedge_ss.lib $(PROJECT_ROOT)/views/x16/dbf_hedge_ss.lib
X16_EQCHECK_BOXES_top = dbf_vedge dbf_hedge

.PHONY: x16-equivalence x16-equivalence-vedge x16-equivalence-hedge x16-equivalence-top
x16-equivalence: x16-equivalence-vedge x16-equivalence-hedge x16-equivalence-top

x16-equivalence-vedge x16-equivalence-hedge x16-equivalence-top: x16-equivalence-%:
	@results=$(X16_EQCHECK_RESULTS_$*); \
	  database=$$(ls -t $$results/7_eco.odb $$results/5_route.odb 2>/dev/null | head -1); \
	  test -n "$$database" || { echo "eqcheck: no routed database in $$results"; exit 1; }; \
	  test -d $(BUILD)/x16/$*/synth/stages || { echo "eqcheck: no synthesis stages in $(BUILD)/x16/$*/synth"; exit 1; }; \
	  mkdir -p $(X16_EQCHECK_DIR)/$*; echo "eqcheck: $* netlist from $$database"; \
	  EXPORT_DATABASE=$$database EXPORT_VERILOG=$(X16_EQCHECK_DIR)/$*/flow_last.v \
	    $(PIN) $(EXPORT_COMMAND) > $(X16_EQCHECK_DIR)/$*/export.log 2>&1 || { tail -20 $(X16_EQCHECK_DIR)/$*/export.log; exit 1; }
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_TOP=$(X16_EQCHECK_TOP_$*) EQCHECK_RTL='$(X16_EQCHECK_RTL_$*)' \
	  EQCHECK_LIBS='$(X16_EQCHECK_LIBS_$*)' EQCHECK_CLOCKS='$(X16_EQCHECK_CLOCKS_$*)' \
	  EQCHECK_CONSTANTS='scan_en:0 test_mode:0' EQCHECK_REMOVED_PORTS=scan_out \
	  EQCHECK_DEFINES=DBF_LANES=16 EQCHECK_BLACKBOXES='$(X16_EQCHECK_BOXES_$*)' \
	  EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) EQCHECK_THREADS=$(NUM_CORES) \
	  $(PIN) sh $(TOOLS_DIR)/eqcheck.sh $(X16_EQCHECK_DIR)/$*/flow_last.v $(BUILD)/x16/$*/synth/stages $(X16_EQCHECK_DIR)/$*/flow
