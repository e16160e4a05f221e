# Tool commands for each step of the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# Tool versions go into the stage hashes, so a new tool redoes its stages
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1; $(LAYOUT_TOOL) --version 2>&1; $(EQUIV_TOOL) --version 2>&1)

# Synthesis: output folder, then the RTL in compile order
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(NUM_THREADS) $(FUNC_SDC) $(RTL) > $(1)/synth.log 2>&1

# One layout stage: its script and log
# The layout scripts source the hooks that wrap the tool's own commands.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# Equivalence of the placed netlist with the RTL
EQUIV_FILES = tools/eqcheck.sh
prove = RTL='$(RTL)' bash tools/eqcheck.sh $(1) $(2) $(3)
