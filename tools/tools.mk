# Synthesis, layout, simulation and equivalence tools, and how each is called

THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis reads its settings from the environment (see tools/synth.tcl)
SYNTH = SYNTH_THREADS=$(THREADS) SDC_HELPER_DIR=/opt/signoff $(SYNTH_TOOL) tools/synth.tcl

# Layout runs a script of OpenROAD commands; $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# Post-route repair: a procedure, routed_repair, that the layout scripts source and call
ROUTED_REPAIR_HOOK := $(abspath tools/routed_repair.tcl)
export ROUTED_REPAIR_HOOK

# Pictures and DEF reading use OpenROAD itself, which cannot read the layout tool's databases
OPENROAD = openroad -threads $(THREADS) -no_splash -no_init -exit

# Tool messages that end a stage as failed, searched in each stage log
LOG_ERRORS = ^\[?ERROR|^Error:|FLOW-042

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
