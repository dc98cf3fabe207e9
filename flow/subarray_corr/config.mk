PART_DESIGN   = subarray_corr
PART_LANES    = 2
PART_MACROS   = RM_IHPSG13_2P_256x32_c2_bm_bist
PART_SDC      = constraints/subarray_corr.sdc
PART_SEED     = 1
PART_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/subarray_corr.json"))["files"]))')
PART_ROUTE_SEED = 1
PART_CLOCK_SKEW = 0.15
