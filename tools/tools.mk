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

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
