# Tool commands of the top's flow, beside flow.mk's.

# SYNTHESIS
# tools/top_synth.tcl reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_MACROS
# and SYNTH_BLOCKS (pairs of Liberty and LEF of each hardened block).
TOP_SYNTH_RUN = $(SYNTH_TOOL) --run-record $(TOP_SYNTH_OUT)/run.json tools/top_synth.tcl
