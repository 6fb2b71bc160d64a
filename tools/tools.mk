# SYNTHESIS
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= 2
SYNTHESIZE = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The open flow's make files run this in place of openroad.
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(PNR_THREADS)

# The top's clock tree. At the default skew limit the top's registers came 100 to 150 ps after the
# slices' own, by the slices' views, and hold repair put 2,431 buffers on the paths out of them.
TOP_CTS_ARGS := -max_skew 60

# EQUIVALENCE
# The job file is written by tools/eqcheck.sh, beside the reference it makes from the RTL.
EQUIVALENCE := tools/eqcheck.sh
EQ_THREADS ?= 4

# SIMULATION
# Four-state, so that a flop which no pattern has reached stays unknown. Gate-level runs take no
# specify blocks.
SIM_EXE := /usr/local/bin/poppy
SIM_THREADS ?= 4
SIMULATE_NETLIST = $(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify

# VERSIONS
# Part of every stage's input stamp, so that a new tool release reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)
