# Team tools

THREADS ?= 8

# Synthesis
SYNTHESIS      ?= gatesyn
SYNTHESIS_RUN   = $(SYNTHESIS) tools/synth.tcl
# The fast grade's synthesis runs the copy of the script above that FAST_SYNTH_SCRIPT names
FAST_SYNTHESIS_RUN = $(SYNTHESIS) tools/fast_synth.tcl

# Place and route, with the OpenROAD command line
PNR            ?= laypnr
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
# Scripts that the flow sources at fixed points, for options that only this router has
PNR_HOOKS      ?= tools/pnr_hooks
export PNR_HOOKS

# Simulation
SIMULATOR      ?= poppy
SIMULATE        = tools/simulate.sh

# Equivalence
EQUIVALENCE    ?= eqcheck
EQUIVALENCE_RUN = tools/equiv.sh

# The router's line with the count of violations after each of its iterations, as an extended
# regular expression whose last number is the count
ROUTER_ITERATION_LINE = Number of violations = [0-9]+
