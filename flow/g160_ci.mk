# CONTINUOUS INTEGRATION OF RELEASE 1.5
# The partition through placement with its floorplan check, equivalence of the
# placed netlist with the RTL and the early sign-off, then the top through placement
# with its floorplan and phasor checks and its early sign-off, on the 1.5 sources
# with the grade's constraints and configurations, in folders of their own.
G160_CI      ?= build/ci_g160
G160_CI_PART  = $(G160_CI)/flow_part
G160_CI_TOP   = $(G160_CI)/flow_top
G160_CI_PART_VARS = PART_OUT=$(G160_CI_PART) PART_VIEWS=$(G160_CI_PART)/views PART_SDC=$(G160_PART_SDC) \
                    $(G160_PLACE_VARS) PART_RTL="$(G160_PART_RTL)"
G160_CI_TOP_VARS  = TOP_OUT=$(G160_CI_TOP) TOP_PART_VIEWS=$(G160_CI_PART)/views TOP_SDC=$(G160_TOP_SDC) \
                    TOP_INPUT_BUFFERS=pins TOP_PARTITION_RESET=branch TOP_PIN_ORDER=flow/compass_acq/pin_order.txt \
                    TOP_PLACE_ROUTABILITY=1 TOP_RTL="$(G160_TOP_RTL)"

.PHONY: g160-ci-partition g160-ci-top g160-early-partition

# Each check runs when another fails, and the target fails if any did.
g160-ci-partition: $(G160)/src.done
	$(MAKE) --no-print-directory place $(G160_CI_PART_VARS)
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan $(G160_CI_PART_VARS) || status=1; \
	$(MAKE) --no-print-directory equiv-partition $(G160_CI_PART_VARS) || status=1; \
	$(MAKE) --no-print-directory g160-early-partition || status=1; \
	exit $$status

g160-early-partition:
	signoff run signoff/subarray_corr_g160.toml --early $(G160_CI_PART)/3_place.def --out $(G160_CI)/signoff_early_part -j 4

# The top reads the partition's views of its placed database. It needs the
# placement only, so it still runs when a check of the partition fails. The early
# run of the top points the configuration's build at these folders, so that the
# paths into and out of the partitions are judged against those views.
g160-ci-top: $(G160)/src.done
	$(MAKE) --no-print-directory place abstract $(G160_CI_PART_VARS) PART_VIEW_STAGE=3_place
	$(MAKE) --no-print-directory top-check-floorplan $(G160_CI_TOP_VARS)
	python3 scripts/check_phasor_depth.py $(G160_CI_TOP)/synth/synth.v 2 \
	    $(filter-out $(TOP_PART_SLOW),$(TOP_CHECK_LIBS)) $(G160_CI_PART)/views/subarray_corr_slow.lib
	signoff run signoff/compass_acq_g160.toml --early $(G160_CI_TOP)/5_place.def -D build=$(G160_CI) \
	    --out $(G160_CI)/signoff_early_top -j 4
