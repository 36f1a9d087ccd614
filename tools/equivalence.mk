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
