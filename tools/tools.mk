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

# Compiled two-state simulation that writes the switching activity of every
# net as SAIF, to the file that $dumpfile names. Most nets of a netlist have
# names that begin with an underscore, which are traced too.
# $(call build_activity_simulation,TOP,DIR,JOBS,FILES) leaves the program
# $(call activity_simulation_program,TOP,DIR).
build_activity_simulation = $(SIMULATOR_TOOL) verilate --binary --timing --trace-saif --trace-underscore \
                            --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                            -j $(3) --top-module $(1) -Mdir $(2) $(4)
activity_simulation_program = $(2)/V$(1)

# Equivalence from a job file
RUN_EQUIVALENCE = $(EQUIVALENCE_TOOL) --config

TOOL_FILES := tools/tools.mk tools/synth.tcl

.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATOR_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version
