# SUPPLY TAPS (metal-only ECO of the top)
# The signed-off top database stays as its own stages build it. A copy in a folder
# of its own gets the new supply taps, its DEF and its GDS, and nothing upstream
# changes.
TAPS_OUT = build/flow_taps

.PHONY: taps taps-gds

$(TAPS_OUT)/taps.sha: $(TOP_OUT)/9_final.odb FORCE
	$(call content_stamp,$(TOP_OUT)/9_final.odb $(TOP_FLOW)/taps.tcl flow/common/sg13g2.tcl,)

$(TAPS_OUT)/10_taps.odb: $(TAPS_OUT)/taps.sha
	TAPS_IN=$(TOP_OUT)/9_final.odb TAPS_OUT=$(TAPS_OUT)/10_taps \
	$(PNR_RUN) $(TOP_FLOW)/taps.tcl > $(TAPS_OUT)/taps.log 2>&1 || { tail -20 $(TAPS_OUT)/taps.log; exit 1; }
	@grep -E '^TAPS ' $(TAPS_OUT)/taps.log

$(TAPS_OUT)/gds.sha: $(TAPS_OUT)/10_taps.odb FORCE
	$(call content_stamp,$(TAPS_OUT)/10_taps.def $(TOP_PART_GDS) $(TOP_PART_LEF) $(TOP_FLOW)/gds.py,)

$(TAPS_OUT)/10_taps.gds: $(TAPS_OUT)/gds.sha
	$(TOP_GDS_PYTHON) $(TOP_FLOW)/gds.py $(TAPS_OUT)/10_taps.def $@ $(TOP_DESIGN) $(TOP_PART_LEF) $(TOP_PART_GDS) > $(TAPS_OUT)/gds.log 2>&1 \
	    || { tail -20 $(TAPS_OUT)/gds.log; exit 1; }
	@grep '^GDS' $(TAPS_OUT)/gds.log

taps: $(TAPS_OUT)/10_taps.odb
taps-gds: $(TAPS_OUT)/10_taps.gds

# OWN CHECKS OF THE ECO
# The taps against the outline, the combined drop and current density from the ECO's
# sign-off run, and the slit rule on the new TopMetal1 and TopMetal2. The 1.0 layout
# keeps its own results in build/checks.
TAPS_SIGNOFF ?= build/signoff/compass_acq_taps_full
TAPS_CHECKS_OUT ?= build/checks_taps

.PHONY: taps-check-taps taps-check-ir-em taps-check-slits

taps-check-taps: $(TAPS_OUT)/10_taps.odb
	$(MAKE) --no-print-directory top-check-taps TAPS_DEF=$(TAPS_OUT)/10_taps.def

taps-check-ir-em: $(TAPS_OUT)/10_taps.odb
	$(MAKE) --no-print-directory check-ir-em CHECKS_OUT=$(TAPS_CHECKS_OUT) \
	    CHECK_TOP_DB=$(TAPS_OUT)/10_taps.odb CHECK_TOP_SIGNOFF=$(TAPS_SIGNOFF)

taps-check-slits: $(TAPS_OUT)/10_taps.gds
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(TAPS_OUT)/10_taps.gds $(TOP_DESIGN)

# PICTURE
# The south tap group at W/2, 140 um square: TopMetal1 in blue, TopVia2 in black and
# TopMetal2 in orange.
runs/compass_acq_taps.png: $(TAPS_OUT)/10_taps.gds scripts/tap_picture.py
	$(TOP_GDS_PYTHON) scripts/tap_picture.py $(TAPS_OUT)/10_taps.gds $(TOP_DESIGN) 2010 55 $(TAPS_OUT)/taps.png
	convert $(TAPS_OUT)/taps.png -resize 420x420 -colors 16 -strip PNG8:$@
