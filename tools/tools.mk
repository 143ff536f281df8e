# Tool commands

# Synthesis
SYNTHESIZE = gatesyn $(CURDIR)/tools/synth.tcl
SYNTHESIZE_TOP = gatesyn $(CURDIR)/tools/synth_top.tcl

# Layout
LAYOUT = laypnr -exit
LAYOUT_HOOKS = $(CURDIR)/tools/hooks

# Equivalence
PROVE_LANE = $(CURDIR)/tools/eqcheck_lane.sh
PROVE_NETLISTS = $(CURDIR)/tools/eqcheck_netlists.sh
PROVE_TOP = $(CURDIR)/tools/eqcheck_top.sh
PROVE_FILTER = $(CURDIR)/tools/eqcheck_filter.sh

# Simulation
SIMULATE = poppy sim --threads 4 --build-threads 4
RANDOM_START = --two-state=random:$(1) --two-state-module cdr_rx

# Print the versions
.PHONY: tool-versions
tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
