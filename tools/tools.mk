# Tool commands for the Makefile and the flow scripts, run from the repository root

THREADS ?= 4

# Synthesis
SYNTH_NETLIST = build/cbfb_chip/synth.v
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route, and timing sessions on its databases (OpenROAD commands)
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)
STA_RUN = $(PNR_RUN)
export ROUTE_CHECKS := $(abspath tools/route_checks.tcl)

# Simulation
SIM_RUN = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate

# Equivalence of a netlist with the RTL
EQUIV_RUN = tools/eqcheck.sh

# The tree builder trades skew for timing unless its skew is bounded, which
# took CORE skew to 1.1 ns on one run against the 0.6 ns target.
CTS_ARGS ?= -max_skew 0.3

