# Commands of the synthesis, layout, simulation and equivalence tools

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis reads its inputs from SYNTH_* in the environment
RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout runs one stage script and exits; the hooks hold its own options
RUN_LAYOUT = $(LAYOUT_TOOL) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation of a file list, four-state, exit 1 on an error or failed assertion
RUN_SIMULATOR = $(SIMULATOR_TOOL) sim

# Equivalence from a job file
RUN_EQUIVALENCE = $(EQUIVALENCE_TOOL) --config

TOOL_FILES := tools/tools.mk tools/synth.tcl

.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATOR_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version
