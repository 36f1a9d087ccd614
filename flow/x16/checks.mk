# 96-CHANNEL PART, CHECKS ACROSS THE LEVELS
# Sign-off judges the top and each engine alone. These two checks read the
# sign-off runs of all three levels together: timing with the engines
# flattened into the top, and the static drop of the top under each engine
# added to the engine's own.
X16_CHECK_CPUS ?=
X16_CHECK_PIN = $(if $(X16_CHECK_CPUS),taskset -c $(X16_CHECK_CPUS))
X16_CHECK_THREADS ?= 1
X16_CHECK_DIR ?= $(BUILD)/x16/checks

# Sign-off runs of the levels, and the engines as instance:run pairs
X16_SIGNOFF_DIR ?= $(BUILD)/x16/signoff
X16_TOP_RUN ?= $(X16_SIGNOFF_DIR)/burbot_dbf_x16
X16_ENGINE_RUNS ?= u_vedge:$(X16_SIGNOFF_DIR)/dbf_vedge u_hedge:$(X16_SIGNOFF_DIR)/dbf_hedge
X16_RUN_OF = $(word 2,$(subst :, ,$(1)))
X16_INSTANCE_OF = $(word 1,$(subst :, ,$(1)))

# FLAT TIMING
# The top's final netlist links the engines' final netlists as modules,
# with each level's extracted parasitics, in one session a corner. Setup is
# judged at SS and hold at FF, over the whole design and at the engine
# boundaries, where the arrival at the driver of each boundary net must keep
# to the engine's port budget. The required time on the far side is
# reported but not judged, because the receiving level's own run counts a
# driving cell or load there that the flat netlist does not have.
X16_FLAT_TOP ?= burbot_dbf
X16_FLAT_SDC ?= $(PROJECT_ROOT)/constraints/burbot_dbf.sdc
X16_FLAT_ENGINE_SDC ?= $(PROJECT_ROOT)/constraints/dbf_engine.sdc
X16_FLAT_CLOCK ?= core_clk
X16_FLAT_SETUP_UNCERTAINTY ?= 21
X16_FLAT_HOLD_UNCERTAINTY ?= 8
X16_FLAT_DIR = $(X16_CHECK_DIR)/flat_timing

# Budgets in ps, functional mode, as maximum and minimum delay. Left empty,
# each is read from the engine constraints' variables of the same name
# (samples, the edge record, results, reset, test).
X16_FLAT_BUDGET_NAMES = sample_max sample_min record_max record_min result_max result_min reset_max test_max
$(foreach name,$(X16_FLAT_BUDGET_NAMES),$(eval X16_FLAT_BUDGET_$(name) ?=))
# Port pattern, maximum and minimum delay for each group of engine pins; the
# first pattern that matches a pin gives its budget.
X16_FLAT_PORT_BUDGETS ?= edge_p* $$sample_max $$sample_min edge_q* $$sample_max $$sample_min \
  edge_* $$record_max $$record_min result_* $$result_max $$result_min rst $$reset_max 0 \
  scan_* $$test_max 0 test_mode $$test_max 0
# Drivers without parasitics are the unread ports and unloaded SRAM
# outputs (32 in the released part); an engine file that does not match its
# instance leaves thousands.
X16_FLAT_UNANNOTATED_LIMIT ?= 200

X16_FLAT_NETLISTS = $(X16_TOP_RUN)/layout/final.v \
  $(foreach engine,$(X16_ENGINE_RUNS),$(call X16_RUN_OF,$(engine))/layout/final.v)
X16_FLAT_INPUTS = $(X16_FLAT_NETLISTS) $(X16_FLAT_SDC) $(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS) \
  $(foreach run,$(X16_TOP_RUN) $(foreach engine,$(X16_ENGINE_RUNS),$(call X16_RUN_OF,$(engine))), \
    $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef) \
  $(if $(X16_ENGINE_RUNS),$(X16_FLAT_ENGINE_SDC))

.PHONY: x16-flat-timing
x16-flat-timing:
	@for file in $(X16_FLAT_INPUTS); do test -e $$file || { echo "x16-flat-timing: no $$file"; exit 1; }; done
	@mkdir -p $(X16_FLAT_DIR)
	@budgets=$$(printf '%s\n' 'proc unknown {args} {}' 'set SIGNOFF_MODE func' \
	    'source $(X16_FLAT_ENGINE_SDC)' 'puts "$(foreach name,$(X16_FLAT_BUDGET_NAMES),$$$(name))"' | tclsh 2>/dev/null); \
	  set -- $$budgets; \
	  $(foreach name,$(X16_FLAT_BUDGET_NAMES),$(name)=$(or $(X16_FLAT_BUDGET_$(name)),$${1:-}); shift 2>/dev/null;) \
	  for budget in $(foreach name,$(X16_FLAT_BUDGET_NAMES),"$$$(name)"); do \
	    echo "$$budget" | grep -Eq '^[0-9]+(\.[0-9]+)?$$' || \
	      { echo "x16-flat-timing: engine budgets '$$budgets' are not numbers; set X16_FLAT_BUDGET_*"; exit 1; }; \
	  done; \
	  echo "x16-flat-timing: budgets (ps)$(foreach name,$(X16_FLAT_BUDGET_NAMES), $(name) $$$(name))"; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs='$(CLOCK_SLOW_LIBS)'; spef=SS; else libs='$(CLOCK_FAST_LIBS)'; spef=FF; fi; \
	    blocks=""; for engine in $(X16_ENGINE_RUNS); do \
	      blocks="$$blocks $${engine%%:*} $${engine#*:}/parasitics/$$spef.spef"; \
	    done; \
	    FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_NETLISTS='$(X16_FLAT_NETLISTS)' FLAT_TOP=$(X16_FLAT_TOP) \
	      FLAT_TOP_SPEF=$(X16_TOP_RUN)/parasitics/$$spef.spef FLAT_BLOCKS="$$blocks" FLAT_SDC=$(X16_FLAT_SDC) \
	      FLAT_CLOCK=$(X16_FLAT_CLOCK) FLAT_SETUP_UNCERTAINTY=$(X16_FLAT_SETUP_UNCERTAINTY) \
	      FLAT_HOLD_UNCERTAINTY=$(X16_FLAT_HOLD_UNCERTAINTY) \
	      FLAT_BUDGETS="$(X16_FLAT_PORT_BUDGETS)" \
	      $(X16_CHECK_PIN) $(ROUTER_EXE) -threads $(X16_CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	      > $(X16_FLAT_DIR)/$$corner.log 2>&1 || { tail -20 $(X16_FLAT_DIR)/$$corner.log; exit 1; }; \
	  done
	@awk -v instances='$(foreach engine,$(X16_ENGINE_RUNS),$(call X16_INSTANCE_OF,$(engine)))' \
	    -v unannotated_limit=$(X16_FLAT_UNANNOTATED_LIMIT) "$$X16_FLAT_JUDGE" \
	    $(X16_FLAT_DIR)/slow.log $(X16_FLAT_DIR)/fast.log

# Every line with a known key must parse, each expected line must be there
# once, and every figure must meet its bound.
define X16_FLAT_JUDGE
function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$$/ }
function bad(why) { print "x16-flat-timing: " FILENAME ": " why ": " $$0; broken = 1 }
function need(key, what) { if (seen[key] != 1) { print "x16-flat-timing: " (seen[key] ? "repeated" : "missing") " " what; broken = 1 } }
function judge(name, value, bound) { if (value < bound) { failed = failed " " name } }
FNR == 1 { corner = FILENAME ~ /slow.log$$/ ? "slow" : "fast"; check = corner == "slow" ? "setup" : "hold" }
/^PARASITICS / {
  if (NF != 6 || $$2 != corner || !number($$4) || !number($$6)) { bad("can't parse"); next }
  seen[corner " parasitics"]++
  printf "%-5s parasitics: %d drivers unannotated, %d partly\n", corner, $$4, $$6
  if ($$6 > 0) failed = failed " " corner ":partly-annotated"
  if ($$4 > unannotated_limit) failed = failed " " corner ":unannotated"
}
/^FLAT / {
  if (NF != 6 || $$2 != corner || $$3 != check || !number($$4)) { bad("can't parse"); next }
  seen[corner " flat"]++
  printf "%-5s %-5s whole design   slack %9.2f ps  %s -> %s\n", corner, check, $$4, $$5, $$6
  judge(corner ":" check, $$4, 0)
}
/^BOUNDARY / {
  if (NF != 11 || $$2 != corner || $$3 != check || !number($$7) || !number($$9) || !number($$11)) { bad("can't parse"); next }
  seen[corner " " $$4 " " $$5 " pins"]++
  printf "%-5s %-5s %s %-6s %d pins, %d timed, %d without a budget\n", corner, check, $$4, $$5, $$7, $$9, $$11
  if ($$9 == 0) { print "x16-flat-timing: no timed boundary pin: " $$0; broken = 1 }
}
/^BOUNDARY_SLACK / {
  if (NF != 7 || $$2 != corner || $$3 != check || !number($$6)) { bad("can't parse"); next }
  seen[corner " " $$4 " " $$5 " slack"]++
  printf "%-5s %-5s %s %-6s slack %9.2f ps  %s\n", corner, check, $$4, $$5, $$6, $$7
  judge(corner ":" $$4 ":" $$5 ":slack", $$6, 0)
}
/^BUDGET / {
  if (NF != 10 || $$2 != corner || $$3 != check || !number($$6) || !number($$7) || !number($$8)) { bad("can't parse"); next }
  seen[corner " " $$4 " " $$5 " budget"]++
  printf "%-5s %-5s %s %-6s arrival %9.2f ps against %9.2f, margin %8.2f  %s (driver %s)\n", corner, check, $$4, $$5, $$6, $$7, $$8, $$9, $$10
  judge(corner ":" $$4 ":" $$5 ":budget", $$8, 0)
}
/^OVER / {
  if (NF != 10 || $$2 != corner || $$3 != check || !number($$6) || !number($$7) || !number($$8)) { bad("can't parse"); next }
  over[corner " " $$3 " " $$4 " " $$5]++
}
/^UNDECIDED / {
  if (NF != 6 || $$2 != corner || $$3 != check) { bad("can't parse"); next }
  print "x16-flat-timing: no driver arrival for " $$4 " (" $$6 "), its budget is undecided"
  failed = failed " " corner ":" $$4 ":undecided"
}
/^REQUIRED / {
  if (NF != 9 || $$2 != corner || $$3 != check || !number($$6) || !number($$7) || !number($$8)) { bad("can't parse"); next }
  seen[corner " " $$4 " " $$5 " required"]++
  printf "%-5s %-5s %s %-6s required %8.2f ps against %9.2f, margin %8.2f  %s (not judged)\n", corner, check, $$4, $$5, $$6, $$7, $$8, $$9
}
/^CLOCK / {
  if (NF != 6 || $$2 != corner || !number($$4) || !number($$5) || !number($$6)) { bad("can't parse"); next }
  printf "%-5s clock %s %d registers, mean arrival %.2f early, %.2f late\n", corner, $$3, $$4, $$5, $$6
}
END {
  split(instances, list, " ")
  for (c = 1; c <= 2; c++) {
    corner = c == 1 ? "slow" : "fast"
    need(corner " parasitics", corner " parasitics line")
    need(corner " flat", corner " whole-design line")
    for (i in list) for (d = 1; d <= 2; d++) {
      direction = d == 1 ? "input" : "output"
      split("pins slack budget required", kinds, " ")
      for (k in kinds) need(corner " " list[i] " " direction " " kinds[k], corner " " list[i] " " direction " " kinds[k] " line")
    }
  }
  for (class in over) printf "%s: %d pins over budget (listed as OVER in the corner's log)\n", class, over[class]
  if (broken) { print "x16-flat-timing: FAIL, the logs are incomplete or unreadable"; exit 1 }
  if (failed != "") { print "x16-flat-timing: FAIL:" failed; exit 1 }
  print "x16-flat-timing: PASS"
}
endef
export X16_FLAT_JUDGE

# SUMMED STATIC DROP
# The top's worst drop inside each engine's outline (from its placement in
# the top's DEF and the size in its abstract) is added to the engine's own
# worst drop, per rail, against the specification's 3% of the supply.
X16_DROP_LEFS ?= u_vedge:$(PROJECT_ROOT)/views/x16/dbf_vedge.lef u_hedge:$(PROJECT_ROOT)/views/x16/dbf_hedge.lef
X16_DROP_OUTLINES ?=
X16_DROP_RAILS ?= VDD VSS
X16_DROP_LIMIT_PCT ?= 3
X16_DROP_HALO ?= 0
# Left empty, the supply is the highest rail's in the top's ir logs
X16_DROP_SUPPLY_VOLTS ?=
X16_DROP_INPUTS = $(X16_TOP_RUN)/layout/final.def \
  $(foreach rail,$(X16_DROP_RAILS),$(X16_TOP_RUN)/ir/$(rail).voltage.csv $(if $(X16_DROP_SUPPLY_VOLTS),,$(X16_TOP_RUN)/ir/$(rail).log)) \
  $(foreach engine,$(X16_ENGINE_RUNS),$(call X16_RUN_OF,$(engine))/report.json) \
  $(foreach lef,$(X16_DROP_LEFS),$(call X16_RUN_OF,$(lef)))

.PHONY: x16-summed-drop
x16-summed-drop:
	@for file in $(X16_DROP_INPUTS); do test -e $$file || { echo "x16-summed-drop: no $$file"; exit 1; }; done
	@mkdir -p $(X16_CHECK_DIR)
	@$(X16_CHECK_PIN) python3 $(PROJECT_ROOT)/scripts/summed_drop.py --top $(X16_TOP_RUN) \
	  $(foreach engine,$(X16_ENGINE_RUNS),--engine '$(call X16_INSTANCE_OF,$(engine))=$(call X16_RUN_OF,$(engine))') \
	  $(foreach lef,$(X16_DROP_LEFS),--lef '$(call X16_INSTANCE_OF,$(lef))=$(call X16_RUN_OF,$(lef))') \
	  $(foreach outline,$(X16_DROP_OUTLINES),--outline '$(call X16_INSTANCE_OF,$(outline))=$(call X16_RUN_OF,$(outline))') \
	  --rails $(X16_DROP_RAILS) --limit-pct $(X16_DROP_LIMIT_PCT) --halo $(X16_DROP_HALO) \
	  $(if $(X16_DROP_SUPPLY_VOLTS),--supply-volts $(X16_DROP_SUPPLY_VOLTS)) \
	  > $(X16_CHECK_DIR)/summed_drop.txt; status=$$?; cat $(X16_CHECK_DIR)/summed_drop.txt; exit $$status
