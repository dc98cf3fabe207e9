TOP_DESIGN    = compass_acq
TOP_SDC       = constraints/compass_acq.sdc
TOP_SRAM      = RM_IHPSG13_1P_256x32_c2_bm_bist

# The partition enters as the abstract and timing views of its run, and the GDS
# of its routed layout.
TOP_PART_VIEWS ?= build/flow_part/views
TOP_PART_LEF   ?= $(TOP_PART_VIEWS)/subarray_corr.lef
TOP_PART_SLOW  ?= $(TOP_PART_VIEWS)/subarray_corr_slow.lib
TOP_PART_FAST  ?= $(TOP_PART_VIEWS)/subarray_corr_fast.lib
TOP_PART_GDS   ?= build/flow_part/6_final.gds

# Synthesis reads every file of the design but the partition's own module.
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/subarray_corr.sv")))' 2>/dev/null)
