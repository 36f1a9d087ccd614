# HARDENED EDGE ENGINES
# dbf_vedge and dbf_hedge of the 96-channel part, each from its own RTL to
# GDS and hand-off views under build/x16/<engine>.
X16_ENGINES = vedge hedge
X16_BUILD = $(BUILD)/x16
X16_DEFINES = DBF_LANES=16
X16_ENGINE_SDC = $(PROJECT_ROOT)/constraints/dbf_engine.sdc
X16_ENGINE_SCRIPTS = $(PROJECT_ROOT)/flow/x16
X16_ENGINE_SHARED_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,dbf_pkg.sv dbf_filter.sv dbf_clock_gate.sv)

# Each engine runs on four cores of its own, so that both can run side by
# side and each layout repeats at its thread count.
X16_ENGINE_CORES = 4
X16_CPUS_vedge = 0-3
X16_CPUS_hedge = 4-7

X16_ENGINE_SLOW_LIBS = $(SS_LIBS)
X16_ENGINE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SS_LIBS))
X16_ENGINE_FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS))
X16_ENGINE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
X16_ENGINE_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
X16_VIEWS_DIR = $(PROJECT_ROOT)/views/x16

define X16_ENGINE_RULES
X16_$(1)_DIR = $$(X16_BUILD)/$(1)
X16_$(1)_SYNTH = $$(X16_$(1)_DIR)/synth
X16_$(1)_NETLIST = $$(X16_$(1)_SYNTH)/dbf_$(1).v
X16_$(1)_RTL = $$(X16_ENGINE_SHARED_RTL) $$(PROJECT_ROOT)/rtl/dbf_$(1).sv
X16_$(1)_PIN = taskset -c $$(X16_CPUS_$(1))
X16_$(1)_WORK = $$(X16_$(1)_DIR)/flow
X16_$(1)_RESULTS = $$(X16_$(1)_WORK)/results/asap7/dbf_$(1)/base
X16_$(1)_LOGS = $$(X16_$(1)_WORK)/logs/asap7/dbf_$(1)/base
X16_$(1)_REPORTS = $$(X16_$(1)_WORK)/reports/asap7/dbf_$(1)/base
X16_$(1)_HANDOFF = $$(X16_$(1)_DIR)/handoff
X16_$(1)_ORFS = $$(X16_$(1)_PIN) $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  FLOW_HOME=$$(FLOW_HOME) WORK_HOME=$$(X16_$(1)_WORK) PROJECT_ROOT=$$(PROJECT_ROOT) \
  DESIGN_CONFIG=$$(X16_ENGINE_SCRIPTS)/$(1)/config.mk OPENROAD_EXE=$$(ROUTER_EXE) NUM_CORES=$$(X16_ENGINE_CORES) \
  DONT_USE_CELLS='$$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
  -o $$(X16_$(1)_RESULTS)/1_2_yosys.v -o $$(X16_$(1)_RESULTS)/1_2_yosys.sdc

.PHONY: x16-$(1)-synth x16-$(1)-inputs x16-$(1)-floorplan x16-$(1)-early x16-$(1)-place x16-$(1)-cts \
  x16-$(1)-route x16-$(1)-route-check x16-$(1)-final x16-$(1)-eco x16-$(1)-handoff x16-$(1)-views x16-$(1)-insertion x16-$(1)-signoff

# SYNTHESIS
x16-$(1)-synth: $$(X16_$(1)_NETLIST)

$$(X16_$(1)_SYNTH)/inputs.sha256: FORCE
	@mkdir -p $$(X16_$(1)_SYNTH)
	@{ echo '$$(X16_$(1)_RTL) $$(X16_DEFINES) $$(DONT_USE)'; cat $$(X16_$(1)_RTL) $$(X16_ENGINE_SDC) \
	  $$(PROJECT_ROOT)/tools/synth.tcl $$(PROJECT_ROOT)/tools/tools.mk $$(STACK_STAMP); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$$(X16_$(1)_NETLIST): $$(X16_$(1)_SYNTH)/inputs.sha256
	mkdir -p $$(X16_$(1)_SYNTH)/reports
	rm -rf $$(X16_$(1)_SYNTH)/stages
	SYNTH_TOP=dbf_$(1) SYNTH_RTL='$$(X16_$(1)_RTL)' SYNTH_SDC=$$(X16_ENGINE_SDC) SYNTH_DEFINES='$$(X16_DEFINES)' \
	SYNTH_LIBS='$$(X16_ENGINE_SLOW_LIBS)' SYNTH_DONT_USE='$$(DONT_USE)' \
	SYNTH_TECH_LEF=$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS='$$(X16_ENGINE_LEFS)' \
	SYNTH_OUTPUT=$$@.partial SYNTH_REPORTS=$$(X16_$(1)_SYNTH)/reports SYNTH_STAGES=$$(X16_$(1)_SYNTH)/stages \
	SYNTH_THREADS=$$(X16_ENGINE_CORES) SYNTH_KEEP_MODULES= \
	$$(X16_$(1)_PIN) $$(SYNTH_COMMAND) > $$(X16_$(1)_SYNTH)/synth.log 2>&1 || { tail -30 $$(X16_$(1)_SYNTH)/synth.log; exit 1; }
	mv $$@.partial $$@

# LAYOUT
# The flow starts from the netlist and constraints, refreshed only when
# their content changes. As in the released part's flow, a stage whose
# scripts or settings have changed loses its database, so that the flow
# redoes it and every later stage. The flow takes the netlist and
# constraints as old files (-o), so the database that it reads them into
# is listed with them, or a new netlist or SDC would never reach the layout.
X16_$(1)_STAGE_INPUTS = \
  1_synth:$$(X16_$(1)_NETLIST) 1_synth:$$(X16_ENGINE_SDC) \
  2_1_floorplan:$$(X16_ENGINE_SCRIPTS)/$(1)/config.mk 2_1_floorplan:$$(PROJECT_ROOT)/flow/dont_use.tcl \
  2_1_floorplan:$$(PROJECT_ROOT)/flow/scan_swap.tcl 2_1_floorplan:$$(X16_ENGINE_SCRIPTS)/engine_pins.tcl \
  2_4_floorplan_pdn:$$(X16_ENGINE_SCRIPTS)/engine_pdn.tcl \
  3_1_place_gp_skip_io:$$(X16_ENGINE_SCRIPTS)/engine_stitch.tcl 3_1_place_gp_skip_io:$$(PROJECT_ROOT)/flow/scan_stitch.tcl \
  4_1_cts:$$(PROJECT_ROOT)/flow/cts.tcl 4_1_cts:$$(X16_ENGINE_SCRIPTS)/engine_post_cts.tcl \
  4_1_cts:$$(X16_ENGINE_SCRIPTS)/engine_slvt.tcl 4_1_cts:$$(PROJECT_ROOT)/flow/scan_reorder.tcl \
  4_1_cts:$$(PROJECT_ROOT)/flow/test_mode_tree.tcl 4_1_cts:$$(PROJECT_ROOT)/tools/tools.mk \
  5_1_grt:$$(X16_ENGINE_SCRIPTS)/engine_post_grt.tcl 5_1_grt:$$(X16_ENGINE_SCRIPTS)/engine_slvt.tcl

x16-$(1)-inputs: $$(STACK_STAMP) $$(X16_$(1)_NETLIST)
	@mkdir -p $$(X16_$(1)_RESULTS)
	@cmp -s $$(X16_$(1)_NETLIST) $$(X16_$(1)_RESULTS)/1_2_yosys.v || cp $$(X16_$(1)_NETLIST) $$(X16_$(1)_RESULTS)/1_2_yosys.v
	@cmp -s $$(X16_ENGINE_SDC) $$(X16_$(1)_RESULTS)/1_2_yosys.sdc || cp $$(X16_ENGINE_SDC) $$(X16_$(1)_RESULTS)/1_2_yosys.sdc
	@for stage in $$$$(echo '$$(X16_$(1)_STAGE_INPUTS)' | tr ' ' '\n' | cut -d: -f1 | uniq); do \
	  files=$$$$(echo '$$(X16_$(1)_STAGE_INPUTS)' | tr ' ' '\n' | grep "^$$$$stage:" | cut -d: -f2-); \
	  hash=$$$$(cat $$$$files | sha256sum | cut -c1-64); database=$$(X16_$(1)_RESULTS)/$$$$stage.odb; \
	  if [ -e $$$$database ] && [ "$$$$(cat $$$$database.inputs 2>/dev/null)" != "$$$$hash" ]; then \
	    echo "inputs of $$$$stage changed, redoing from it"; rm -f $$$$database; \
	  fi; \
	  echo $$$$hash > $$(X16_$(1)_RESULTS)/$$$$stage.odb.inputs; \
	done

x16-$(1)-floorplan: x16-$(1)-inputs
	$$(X16_$(1)_ORFS) floorplan

x16-$(1)-place: x16-$(1)-inputs
	$$(X16_$(1)_ORFS) place

x16-$(1)-cts: x16-$(1)-inputs
	$$(X16_$(1)_ORFS) cts

x16-$(1)-route: x16-$(1)-inputs
	$$(X16_$(1)_ORFS) route

# A closed engine routes clean: its routed database must have a wire on
# every net and the router's final report no violation.
x16-$(1)-route-check:
	@ROUTE_DATABASE=$$(X16_$(1)_RESULTS)/5_2_route.odb ROUTE_DRC_REPORT=$$(X16_$(1)_REPORTS)/5_route_drc.rpt \
	  $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(PROJECT_ROOT)/scripts/route_check.tcl > $$(X16_$(1)_DIR)/route_check.log 2>&1; \
	  status=$$$$?; grep '^route_check:' $$(X16_$(1)_DIR)/route_check.log; exit $$$$status

x16-$(1)-final: x16-$(1)-inputs
	$$(X16_$(1)_ORFS) finish
	$$(MAKE) --no-print-directory x16-$(1)-eco

# The abstract closes the engine's routing layers and leaves M6 open but for
# the supply straps, which are its pins, so that the top routes over it.
X16_ENGINE_CLOSED_LAYERS = M1 M2 M3 M4 M5
X16_ENGINE_OPEN_LAYERS = M6

# EARLY ABSTRACT
# Outline, pins and grid of the floorplan, with the routing layers closed,
# so that the top can place the engine before it is routed.
x16-$(1)-early:
	@test -e $$(X16_$(1)_RESULTS)/2_floorplan.odb || { echo "x16-$(1)-early: no floorplan in $$(X16_$(1)_RESULTS)"; exit 1; }
	@mkdir -p $$(X16_$(1)_DIR)/early
	ABSTRACT_DATABASE=$$(X16_$(1)_RESULTS)/2_floorplan.odb ABSTRACT_LEF=$$(X16_$(1)_DIR)/early/dbf_$(1).lef \
	  ABSTRACT_LAYERS='$$(X16_ENGINE_CLOSED_LAYERS)' ABSTRACT_OPEN_LAYERS='$$(X16_ENGINE_OPEN_LAYERS)' \
	  $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(X16_ENGINE_SCRIPTS)/engine_abstract.tcl > $$(X16_$(1)_DIR)/early/abstract.log 2>&1 \
	  || { tail -20 $$(X16_$(1)_DIR)/early/abstract.log; exit 1; }
	@grep '^engine_abstract:' $$(X16_$(1)_DIR)/early/abstract.log

# ECO
# The released part's ECO stage on the routed engine, at both corners.
x16-$(1)-eco:
	@test -e $$(X16_$(1)_RESULTS)/6_final.odb || { echo "x16-$(1)-eco: no routed database in $$(X16_$(1)_RESULTS)"; exit 1; }
	@mkdir -p $$(X16_$(1)_LOGS)
	@ECO_DATABASE=$$(X16_$(1)_RESULTS)/6_final.odb ECO_OUTPUT=$$(X16_$(1)_RESULTS)/7_eco ECO_SDC=$$(X16_ENGINE_SDC) \
	  ECO_SPEF=$$(X16_$(1)_RESULTS)/6_final.spef \
	  ECO_SLOW_LIBS='$$(X16_ENGINE_SLOW_LIBS)' ECO_FAST_LIBS='$$(X16_ENGINE_FAST_LIBS)' \
	  ECO_RC_TCL=$$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE='$$(FLOW_DONT_USE)' ECO_FILL_CELLS='$$(ECO_FILL_CELLS)' ECO_THREADS=$$(X16_ENGINE_CORES) \
	  ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_ROUNDS=$$(ECO_ROUNDS) \
	  $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(PROJECT_ROOT)/flow/eco.tcl > $$(X16_$(1)_LOGS)/7_eco.log 2>&1 \
	  || { tail -20 $$(X16_$(1)_LOGS)/7_eco.log; exit 1; }
	@grep '^eco.tcl:' $$(X16_$(1)_LOGS)/7_eco.log
	$$(X16_$(1)_PIN) klayout -zz -rd design_name=dbf_$(1) -rd in_def=$$(X16_$(1)_RESULTS)/7_eco.def \
	  -rd in_files='$$(X16_ENGINE_GDS_FILES)' -rd seal_file= -rd out_file=$$(X16_$(1)_RESULTS)/7_eco.gds \
	  -rd tech_file=$$(X16_$(1)_WORK)/objects/asap7/dbf_$(1)/base/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $$(X16_$(1)_LOGS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $$(X16_$(1)_LOGS)/7_eco_gds.log; exit 1; }

# HAND-OFF
# Abstract, netlists, SPEF and GDS from the ECO stage's database, and one
# Liberty model a corner (SS, TT and FF), each in a session of its own, from
# a copy of the constraints without driving cells.
x16-$(1)-handoff:
	@for file in $$(X16_$(1)_RESULTS)/7_eco.odb $$(X16_$(1)_RESULTS)/7_eco.gds $$(X16_$(1)_RESULTS)/7_eco.spef; do \
	  test -e $$$$file || { echo "x16-$(1)-handoff: no $$$$file"; exit 1; }; \
	done
	@mkdir -p $$(X16_$(1)_HANDOFF)/work
	cp $$(X16_$(1)_RESULTS)/7_eco.gds $$(X16_$(1)_HANDOFF)/dbf_$(1).gds
	cp $$(X16_$(1)_RESULTS)/7_eco.def $$(X16_$(1)_HANDOFF)/dbf_$(1).def
	cp $$(X16_$(1)_RESULTS)/7_eco.spef $$(X16_$(1)_HANDOFF)/dbf_$(1).spef
	cp $$(X16_$(1)_RESULTS)/7_eco.v $$(X16_$(1)_HANDOFF)/dbf_$(1).v
	sed '/^[[:space:]]*set_driving_cell/d' $$(X16_ENGINE_SDC) > $$(X16_$(1)_HANDOFF)/work/dbf_engine_undriven.sdc
	@! grep -n set_driving_cell $$(X16_$(1)_HANDOFF)/work/dbf_engine_undriven.sdc
	ABSTRACT_DATABASE=$$(X16_$(1)_RESULTS)/7_eco.odb ABSTRACT_LEF=$$(X16_$(1)_HANDOFF)/dbf_$(1).lef \
	  ABSTRACT_OPEN_LAYERS='$$(X16_ENGINE_OPEN_LAYERS)' \
	  $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(X16_ENGINE_SCRIPTS)/engine_abstract.tcl > $$(X16_$(1)_HANDOFF)/work/abstract.log 2>&1 \
	  || { tail -20 $$(X16_$(1)_HANDOFF)/work/abstract.log; exit 1; }
	@grep '^engine_abstract:' $$(X16_$(1)_HANDOFF)/work/abstract.log
	@for corner in ss tt ff; do \
	  case $$$$corner in \
	    ss) libs='$$(X16_ENGINE_SLOW_LIBS)' ;; \
	    tt) libs='$$(X16_ENGINE_TYPICAL_LIBS)' ;; \
	    ff) libs='$$(X16_ENGINE_FAST_LIBS)' ;; \
	  esac; \
	  MODEL_CORNER=$$$$corner MODEL_LIBS="$$$$libs" MODEL_DATABASE=$$(X16_$(1)_RESULTS)/7_eco.odb \
	    MODEL_SDC=$$(X16_$(1)_HANDOFF)/work/dbf_engine_undriven.sdc MODEL_SPEF=$$(X16_$(1)_RESULTS)/7_eco.spef \
	    MODEL_LIBERTY=$$(X16_$(1)_HANDOFF)/dbf_$(1)_$$$$corner.lib \
	    $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(X16_ENGINE_SCRIPTS)/engine_model.tcl > $$(X16_$(1)_HANDOFF)/work/model_$$$$corner.log 2>&1 \
	    || { tail -20 $$(X16_$(1)_HANDOFF)/work/model_$$$$corner.log; exit 1; }; \
	  grep '^engine_model:' $$(X16_$(1)_HANDOFF)/work/model_$$$$corner.log; \
	done
	$$(MAKE) --no-print-directory x16-$(1)-insertion

# Abstract, models, insertion delays and chain lengths into views/x16, to be
# committed
x16-$(1)-views:
	@for view in dbf_$(1).lef dbf_$(1)_ss.lib dbf_$(1)_tt.lib dbf_$(1)_ff.lib; do \
	  test -e $$(X16_$(1)_HANDOFF)/$$$$view || { echo "x16-$(1)-views: no $$(X16_$(1)_HANDOFF)/$$$$view"; exit 1; }; \
	done
	@test -e $$(X16_$(1)_DIR)/insertion.txt || { echo "x16-$(1)-views: no $$(X16_$(1)_DIR)/insertion.txt"; exit 1; }
	mkdir -p $$(X16_VIEWS_DIR)/$(1)
	cd $$(X16_$(1)_HANDOFF) && cp dbf_$(1).lef dbf_$(1)_ss.lib dbf_$(1)_tt.lib dbf_$(1)_ff.lib $$(X16_VIEWS_DIR)/
	cp $$(X16_$(1)_DIR)/insertion.txt $$(X16_VIEWS_DIR)/$(1)/insertion.txt
	@test -e $$(X16_$(1)_RESULTS)/scan_chains.csv || { echo "x16-$(1)-views: no $$(X16_$(1)_RESULTS)/scan_chains.csv"; exit 1; }
	awk -F, 'NR > 1 { length_of[$$$$1]++ } END { print "chain,flops"; for (chain = 0; chain in length_of; chain++) print chain "," length_of[chain] }' \
	  $$(X16_$(1)_RESULTS)/scan_chains.csv > $$(X16_VIEWS_DIR)/$(1)/scan_chains.csv

# INSERTION DELAY
# From the clk pin to the mean register clock pin at each corner, on the
# final database and its parasitics. The top clocks the engine's pin this
# much ahead of its own registers.
x16-$(1)-insertion:
	@test -e $$(X16_$(1)_RESULTS)/7_eco.spef || { echo "x16-$(1)-insertion: no final parasitics"; exit 1; }
	@mkdir -p $$(X16_$(1)_HANDOFF)/work
	@for corner in ss ff; do \
	  if [ $$$$corner = ss ]; then libs='$$(X16_ENGINE_SLOW_LIBS)'; else libs='$$(X16_ENGINE_FAST_LIBS)'; fi; \
	  MODEL_CORNER=$$$$corner MODEL_LIBS="$$$$libs" MODEL_DATABASE=$$(X16_$(1)_RESULTS)/7_eco.odb \
	    MODEL_SDC=$$(X16_ENGINE_SDC) MODEL_SPEF=$$(X16_$(1)_RESULTS)/7_eco.spef \
	    $$(X16_$(1)_PIN) $$(ROUTER_EXE) -exit $$(X16_ENGINE_SCRIPTS)/engine_insertion.tcl > $$(X16_$(1)_HANDOFF)/work/insertion_$$$$corner.log 2>&1 \
	    || { tail -20 $$(X16_$(1)_HANDOFF)/work/insertion_$$$$corner.log; exit 1; }; \
	done
	@{ echo "# generated by make x16-$(1)-insertion (flow/x16/engine_insertion.tcl) from $$(patsubst $$(PROJECT_ROOT)/%,%,$$(X16_$(1)_RESULTS))/7_eco.odb"; \
	  grep -h '^insertion ' $$(X16_$(1)_HANDOFF)/work/insertion_ss.log $$(X16_$(1)_HANDOFF)/work/insertion_ff.log | cut -d' ' -f2-; } \
	  > $$(X16_$(1)_DIR)/insertion.txt
	@cat $$(X16_$(1)_DIR)/insertion.txt

# SIGN-OFF
x16-$(1)-signoff:
	cd $$(PROJECT_ROOT) && signoff run signoff/dbf_$(1).toml --out $$(X16_BUILD)/signoff/dbf_$(1)
endef

$(foreach engine,$(X16_ENGINES),$(eval $(call X16_ENGINE_RULES,$(engine))))
