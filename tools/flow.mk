# Tool commands of the flow. The Makefile and the flow scripts name no tool
# directly, so that a change of tools stays in this folder.

# SYNTHESIS
# tools/synth.tcl reads SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMS, SYNTH_MACROS, SYNTH_SDC
# and SYNTH_OUT from the environment.
SYNTH_TOOL   ?= gatesyn
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(SYNTH_OUT)/run.json tools/synth.tcl

# Summary line of a synthesis log: cells, registers, area and estimated slack.
SYNTH_SUMMARY = grep -F '[FLOW-040]'

# LAYOUT
# The stage scripts are plain OpenROAD Tcl. The layout tool stops on the first
# error of a script, so a stage that fails leaves no database behind.
# Options and commands that only this tool has are kept in pnr_hooks/, which the
# stage scripts source by name through PNR_HOOKS.
PNR_TOOL     ?= laypnr
PNR_HOOKS    ?= tools/pnr_hooks
PNR_RUN       = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit

# PICTURES
# The layout tool draws no pictures; OpenROAD reads the DEF instead.
IMAGE_TOOL   ?= openroad
IMAGE_RUN     = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init

# SIMULATION AND EQUIVALENCE
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

TOOL_VERSIONS = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

tool-versions:
	@for tool in $(TOOL_VERSIONS); do printf '%-10s ' $$tool; $$tool --version 2>&1 | head -1; done
	@printf '%-10s ' $(IMAGE_TOOL); $(IMAGE_TOOL) -version 2>&1 | head -1

.PHONY: tool-versions

# EQUIVALENCE
# tools/equiv.sh writes the reference from the RTL and the job file, and passes
# the checker's exit code on: only 0 is a proof.
EQUIV_RUN     = tools/equiv.sh
