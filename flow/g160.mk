# RELEASE 1.5: 160 MHZ GRADE
# Release 1.4's function with clk at 6.25 ns, laid out anew from its RTL into
# folders of its own. The sources are a copy of release 1.4's patched sources with
# the patches of eco/g160 applied; the flow reads the grade's copies of the
# constraints, which set the period before the committed files are read.
G160          = build/g160
G160_PERIOD   = 6.25
G160_SRC      = $(G160)/src
G160_PART     = $(G160)/flow_part
G160_TOP      = $(G160)/flow_top
G160_TAPS     = $(G160)/flow_taps
G160_PART_SDC = $(G160)/constraints/subarray_corr.sdc
G160_TOP_SDC  = $(G160)/constraints/compass_acq.sdc
G160_PATCHES  = $(wildcard eco/g160/*.patch) eco/g160/series

.PHONY: g160-src g160-part g160-top g160

# SOURCES
$(G160)/src.sha: $(AREA)/src.done FORCE
	$(call content_stamp,$(G160_PATCHES) scripts/g160_src.sh scripts/grade_design.py scripts/grade_sdc.py \
	    constraints/subarray_corr.sdc constraints/compass_acq.sdc $(AREA)/src.sha,period=$(G160_PERIOD))

$(G160)/src.done: $(G160)/src.sha
	G160_SRC=$(G160_SRC) G160_PERIOD=$(G160_PERIOD) scripts/g160_src.sh > $(G160)/src.log 2>&1 || { tail -20 $(G160)/src.log; exit 1; }
	@tail -1 $(G160)/src.log
	@touch $@

g160-src: $(G160)/src.done

# LAYOUT
# Each level runs its own stages with release 1.4's settings and the grade's
# constraints, pointed at the new sources and folders.
G160_PLACE_VARS  = PART_KEEP_TAPS=1 PART_DENSITY=0.78
G160_CTS_MARGIN ?= 0.2
G160_GRT_MARGIN ?= 0.15
G160_ECO_SETUP  ?= 0.1
G160_TOP_GRT_MARGIN ?= 0.1
G160_TOP_ECO_SETUP  ?=
G160_TOP_ECO_HOLD_TRIM ?= 0.1
G160_TOP_GRT_MAX_SLEW  ?= 0.8
G160_PART_VARS   = PART_OUT=$(G160_PART) PART_VIEWS=$(G160_PART)/views PART_SDC=$(G160_PART_SDC) $(G160_PLACE_VARS) \
                   PART_CTS_LEAF=sg13g2_buf_4 PART_CTS_MARGIN=$(G160_CTS_MARGIN) PART_GRT_MARGIN=$(G160_GRT_MARGIN) \
                   PART_DRIVE_FAULTS=1 PART_ECO_SETUP=$(G160_ECO_SETUP)
G160_TOP_VARS   = TOP_OUT=$(G160_TOP) TAPS_OUT=$(G160_TAPS) TOP_PART_VIEWS=$(G160_PART)/views TOP_SDC=$(G160_TOP_SDC) \
                  TOP_PART_GDS=$(G160_PART)/6_final.gds TOP_INPUT_BUFFERS=pins TOP_PARTITION_RESET=branch \
                  TOP_PIN_ORDER=flow/compass_acq/pin_order.txt TOP_PLACE_ROUTABILITY=1 \
                  TOP_GRT_MARGIN=$(G160_TOP_GRT_MARGIN) TOP_GRT_ROUNDS=3 TOP_GRT_MAX_SLEW=$(G160_TOP_GRT_MAX_SLEW) TOP_ECO_SETUP=$(G160_TOP_ECO_SETUP) TOP_ECO_HOLD_TRIM=$(G160_TOP_ECO_HOLD_TRIM) \
                  TOP_ECO_ANTENNA=1 TOP_PIN_BUFFER_CELL=sg13g2_buf_4
G160_PART_RTL = $$($(lp_files) $(G160)/subarray_corr.json /none)
G160_TOP_RTL  = $$($(lp_files) $(G160)/design.json /subarray_corr.sv)

g160-part: $(G160)/src.done
	$(MAKE) --no-print-directory gds abstract $(G160_PART_VARS) PART_RTL="$(G160_PART_RTL)"

g160-top: g160-part
	$(MAKE) --no-print-directory taps-gds $(G160_TOP_VARS) TOP_RTL="$(G160_TOP_RTL)"

g160: g160-top

# TRIALS
# A level through a named stage in a folder of its own, to judge a change at
# placement or at the tree: make g160-part-to STAGE=cts G160_TRY=name. The top's
# trial may read the partition views of another build (G160_TRY_VIEWS).
G160_TRY       ?= try
G160_TRY_VIEWS ?= $(G160_PART)/views
STAGE          ?= place

.PHONY: g160-part-to g160-top-to
g160-part-to: $(G160)/src.done
	$(MAKE) --no-print-directory $(STAGE) $(G160_PART_VARS) PART_OUT=$(G160)/$(G160_TRY)_part \
	    PART_VIEWS=$(G160)/$(G160_TRY)_part/views PART_RTL="$(G160_PART_RTL)"

g160-top-to: $(G160)/src.done
	$(MAKE) --no-print-directory top-$(STAGE) $(G160_TOP_VARS) TOP_OUT=$(G160)/$(G160_TRY)_top \
	    TOP_PART_VIEWS=$(G160_TRY_VIEWS) TOP_RTL="$(G160_TOP_RTL)"

# PICTURES
# The routed levels of release 1.5 without the grid's wires, for the run records.
runs/compass_acq_g160.png: $(G160_TAPS)/10_taps.odb $(TOP_FLOW)/picture.tcl
	PART_LEF=$(G160_PART)/views/subarray_corr.lef PICTURE_DEF=$(G160_TAPS)/10_taps.def PICTURE_PNG=$(G160_TAPS)/route.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(G160_TAPS)/picture.log 2>&1 || { tail -20 $(G160_TAPS)/picture.log; exit 1; }
	convert $(G160_TAPS)/route.png -resize 1000x -colors 16 -strip $@

runs/subarray_corr_g160.png: $(G160_PART)/6_final.odb flow/subarray_corr/image.tcl
	IMAGE_DEF=$(G160_PART)/6_final.def IMAGE_PNG=$(G160_PART)/route.png IMAGE_RESOLUTION=2.0 \
	$(IMAGE_RUN) flow/subarray_corr/image.tcl > $(G160_PART)/image_route.log 2>&1 || { tail -20 $(G160_PART)/image_route.log; exit 1; }
	convert $(G160_PART)/route.png -resize 560x560 -colors 32 PNG8:$@
