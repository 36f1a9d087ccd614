# TOOL PATHS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# Settings reach the script through the environment (SYNTH_* in the Makefile).
SYNTH_COMMAND = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# PLACE AND ROUTE
# The flow runs on this binary in place of OpenROAD. It cannot read OpenROAD's
# databases, so layouts leave the flow as DEF.
ROUTER_EXE = $(LAYPNR)

# CLOCK TREE OPTIONS
# The router's tree builder takes options beyond OpenROAD's. The skew bound
# also stops repair from spending skew on timing, and the sink slew limit
# (aimed at four fifths of it) keeps routed leaves under sign-off's 60 ps
# at TT. flow/config.mk adds these to CTS_ARGS.
export ROUTER_CTS_ARGS = -max_skew 25 -max_sink_slew 40

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
