# RELEASE 1.4: AREA RECOVERY
# Release 1.3's function with the differential product and the derotator on shared
# multipliers over the cycles between samples, and the newest tap taken from the
# product register, laid out anew from its RTL on the outline that its cells give,
# into folders of its own. The sources are a copy of release 1.3's patched sources
# with the patches of eco/area applied.
AREA          = build/area
AREA_SRC      = $(AREA)/src
AREA_PART     = $(AREA)/flow_part
AREA_TOP      = $(AREA)/flow_top
AREA_TAPS     = $(AREA)/flow_taps
AREA_PATCHES  = $(wildcard eco/area/*.patch) eco/area/series

.PHONY: area-src area-part area-top area

# SOURCES
$(AREA)/src.sha: $(LP)/src.done FORCE
	$(call content_stamp,$(AREA_PATCHES) scripts/area_src.sh $(LP)/src.sha,)

$(AREA)/src.done: $(AREA)/src.sha
	AREA_SRC=$(AREA_SRC) scripts/area_src.sh > $(AREA)/src.log 2>&1 || { tail -20 $(AREA)/src.log; exit 1; }
	@tail -1 $(AREA)/src.log
	@touch $@

area-src: $(AREA)/src.done

# LAYOUT
# Each level runs its own stages with the release 1.3 settings, pointed at the new
# sources and folders. The partition's floorplan derives its side from the new
# cells (specification, Partition size), and the top's floorplan, grid and supply
# taps follow from the partition's abstract.
AREA_PLACE_VARS = PART_KEEP_TAPS=1 PART_DENSITY=0.78
AREA_PART_VARS  = PART_OUT=$(AREA_PART) PART_VIEWS=$(AREA_PART)/views $(AREA_PLACE_VARS) \
                  PART_CTS_LEAF=sg13g2_buf_4 PART_CTS_MARGIN=0.2 PART_GRT_MARGIN=0.15 PART_DRIVE_FAULTS=1
AREA_TOP_VARS   = TOP_OUT=$(AREA_TOP) TAPS_OUT=$(AREA_TAPS) TOP_PART_VIEWS=$(AREA_PART)/views \
                  TOP_PART_GDS=$(AREA_PART)/6_final.gds TOP_INPUT_BUFFERS=pins

area-part: $(AREA)/src.done
	$(MAKE) --no-print-directory gds abstract $(AREA_PART_VARS) PART_RTL="$$($(lp_files) $(AREA)/subarray_corr.json /none)"

area-top: area-part
	$(MAKE) --no-print-directory taps-gds $(AREA_TOP_VARS) TOP_RTL="$$($(lp_files) $(AREA)/design.json /subarray_corr.sv)"

area: area-top
