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
                  TOP_PART_GDS=$(AREA_PART)/6_final.gds TOP_INPUT_BUFFERS=pins TOP_PARTITION_RESET=branch \
                  TOP_PIN_ORDER=flow/compass_acq/pin_order.txt TOP_GRT_MARGIN=0.1 TOP_GRT_ROUNDS=3 TOP_GRT_MAX_SLEW=0.8

area-part: $(AREA)/src.done
	$(MAKE) --no-print-directory gds abstract $(AREA_PART_VARS) PART_RTL="$$($(lp_files) $(AREA)/subarray_corr.json /none)"

area-top: area-part
	$(MAKE) --no-print-directory taps-gds $(AREA_TOP_VARS) TOP_RTL="$$($(lp_files) $(AREA)/design.json /subarray_corr.sv)"

area: area-top

# CONTINUOUS INTEGRATION
# The partition through placement with its floorplan check, equivalence of the
# placed netlist with the RTL and the early sign-off, then the top through
# placement with its floorplan and phasor checks and its early sign-off, on the
# 1.4 sources and in folders of their own.
AREA_PART_RTL = $$($(lp_files) $(AREA)/subarray_corr.json /none)
AREA_TOP_RTL  = $$($(lp_files) $(AREA)/design.json /subarray_corr.sv)

.PHONY: area-ci-partition area-ci-top
area-ci-partition: $(AREA)/src.done
	$(MAKE) --no-print-directory ci-partition PART_OUT=$(AREA)/ci_part $(AREA_PLACE_VARS) PART_RTL="$(AREA_PART_RTL)"

area-ci-top: area-ci-partition
	$(MAKE) --no-print-directory ci-top PART_OUT=$(AREA)/ci_part $(AREA_PLACE_VARS) PART_RTL="$(AREA_PART_RTL)" \
	    TOP_OUT=$(AREA)/ci_top TOP_INPUT_BUFFERS=pins TOP_PARTITION_RESET=branch \
	    TOP_PIN_ORDER=flow/compass_acq/pin_order.txt TOP_RTL="$(AREA_TOP_RTL)"

# OWN CHECKS OF RELEASE 1.4
# The checks of release 1.3 on the new layouts, their sign-off runs and the new
# RTL, with every result under one folder. None of these targets names a layout
# as a prerequisite, so that a check never starts a layout stage. A missing input
# fails the check that needs it.
AREA_CHECKS_OUT   ?= build/checks_area
AREA_PART_SIGNOFF ?= build/signoff/subarray_corr_area_full
AREA_TOP_SIGNOFF  ?= build/signoff/compass_acq_area_full
AREA_CHECK_VARS = CHECKS_OUT=$(AREA_CHECKS_OUT) CHECK_PART_DIR=$(AREA_PART) CHECK_PART_NETLIST=$(AREA_PART)/6_final.v \
    CHECK_PART_DB=$(AREA_PART)/6_final.odb CHECK_TOP_DB=$(AREA_TAPS)/10_taps.odb \
    CHECK_PART_SIGNOFF=$(AREA_PART_SIGNOFF) CHECK_TOP_SIGNOFF=$(AREA_TOP_SIGNOFF)

# area_inputs: name of the check, files it reads
area_inputs = @for file in $(2); do test -s $$file || { echo "$(1) FAIL missing $$file"; exit 1; }; done; mkdir -p $(AREA_CHECKS_OUT)

.PHONY: area-check-final area-check-sram-hold area-check-current area-check-reset-x area-check-taps area-check-slits area-check-pin-order \
        area-check-phasor area-check-floorplan area-check-tracking area-check-ports area-own-checks

area-check-final:
	$(call area_inputs,CHECK FLOORPLAN,$(AREA_PART)/6_final.odb)
	CHECK_DESIGN=$(AREA_PART)/6_final.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(AREA_CHECKS_OUT)/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(AREA_CHECKS_OUT)/check_final.log; exit $$status

area-check-sram-hold:
	$(call area_inputs,CHECK SRAM HOLD,$(AREA_PART)/6_final.odb $(AREA_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef)
	CHECK_DESIGN=$(AREA_PART)/6_final.odb CHECK_SPEF=$(AREA_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	CHECK_MARGIN=$(PART_SRAM_HOLD) $(PNR_RUN) scripts/check_sram_hold.tcl > $(AREA_CHECKS_OUT)/check_sram_hold.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(AREA_CHECKS_OUT)/check_sram_hold.log; exit $$status

area-check-current:
	$(call area_inputs,CHECK CURRENT DENSITY,$(AREA_PART)/6_final.def $(AREA_PART_SIGNOFF)/ir)
	CHECK_DESIGN=$(AREA_PART)/6_final.def CHECK_CURRENTS=$(AREA_PART_SIGNOFF)/ir \
	$(PNR_RUN) scripts/check_current_density.tcl > $(AREA_CHECKS_OUT)/check_current.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(AREA_CHECKS_OUT)/check_current.log; exit $$status

area-check-reset-x: $(AREA)/src.done
	scripts/reset_x.sh $(AREA_CHECKS_OUT)/reset_x $(CURDIR)/$(AREA_SRC)/rtl

area-check-taps:
	$(call area_inputs,SUPPLY-TAPS,$(AREA_TAPS)/10_taps.def)
	python3 scripts/check_supply_taps.py $(AREA_TAPS)/10_taps.def > $(AREA_CHECKS_OUT)/check_taps.log 2>&1 \
	    || { grep -E '^(ERROR|[A-Z]+ (north|south) .*FAIL)' $(AREA_CHECKS_OUT)/check_taps.log; tail -1 $(AREA_CHECKS_OUT)/check_taps.log; exit 1; }
	@tail -1 $(AREA_CHECKS_OUT)/check_taps.log

area-check-slits:
	$(call area_inputs,SLITS,$(AREA_TAPS)/10_taps.gds)
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(AREA_TAPS)/10_taps.gds $(TOP_DESIGN)

# Every signal pin on its edge in release 1.3's order (flow/compass_acq/pin_order.txt,
# generated by scripts/pin_order.py from release 1.3's top).
area-check-pin-order:
	$(call area_inputs,PIN-ORDER,$(AREA_TAPS)/10_taps.def flow/compass_acq/pin_order.txt)
	python3 scripts/pin_order.py $(AREA_TAPS)/10_taps.def --check flow/compass_acq/pin_order.txt

area-check-phasor:
	$(call area_inputs,PHASOR DEPTH,$(AREA_TOP)/9_final.v $(AREA_PART)/views/subarray_corr_slow.lib)
	python3 scripts/check_phasor_depth.py $(AREA_TOP)/9_final.v 2 $(subst $(TOP_PART_SLOW),$(AREA_PART)/views/subarray_corr_slow.lib,$(TOP_CHECK_LIBS))

area-check-floorplan:
	$(call area_inputs,FLOORPLAN,$(AREA_TOP)/5_place.def $(AREA_PART)/views/subarray_corr.lef)
	python3 scripts/check_top_floorplan.py $(AREA_TOP)/5_place.def $(AREA_PART)/views/subarray_corr.lef $(TOP_FLOW)/routing.tcl

area-check-tracking: $(AREA)/src.done
	$(MAKE) --no-print-directory check-tracking TRACKING_DESIGN=$(AREA)/design.json TRACKING_OUT=$(AREA_CHECKS_OUT)/tracking

# PORTS AGAINST RELEASE 1.3
# Each level's bench runs on release 1.3's RTL and on this release's, with every
# port recorded at each rising edge of clk. The two records of a run must be equal.
area-check-ports: $(AREA)/src.done
	@status=0; \
	scripts/port_trace.sh $(AREA_CHECKS_OUT)/ports/subarray_corr $(LP)/subarray_corr.json $(AREA)/subarray_corr.json || status=1; \
	scripts/port_trace.sh $(AREA_CHECKS_OUT)/ports/compass_acq $(LP)/design.json $(AREA)/design.json || status=1; \
	exit $$status

# ALL
# The comparison with release 1.3's layouts comes from flow/area_compare.mk. While
# that file is missing the own checks fail, so that a run without it never passes.
AREA_SHARED_CHECKS = check-scan-partition check-scan-top check-mbist-netlist check-flat-timing check-clock-budget check-ir-em
AREA_OWN_CHECKS = area-check-final area-check-sram-hold area-check-current area-check-reset-x area-check-taps area-check-slits \
                  area-check-phasor area-check-floorplan area-check-pin-order area-check-tracking area-check-ports

# IR AND EM TABLE
# doc/ir_em.rst from release 1.4.1's whole runs, named as in runs/runs.csv.
AREA_IR_EM_RUNS ?= IR_EM_PART_RUN=part_r141_close_1 IR_EM_TOP_RUN=top_r141_close_1

area-ir-em-table:
	$(MAKE) --no-print-directory ir-em-table $(AREA_CHECK_VARS) $(AREA_IR_EM_RUNS) \
	    IR_EM_PART_CONFIG=signoff/subarray_corr_area.toml IR_EM_TOP_CONFIG=signoff/compass_acq_area.toml

.PHONY: area-ir-em-table

area-own-checks:
	@failed=""; \
	for check in $(AREA_SHARED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(AREA_CHECK_VARS) CHECK_CLOCK_AFTER= || failed="$$failed $$check"; \
	done; \
	for check in $(AREA_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -f flow/area_compare.mk ]; then \
	  $(MAKE) --no-print-directory area-check-compare || failed="$$failed area-check-compare"; \
	else \
	  echo "AREA-CHECK-COMPARE FAIL not run: flow/area_compare.mk is missing"; failed="$$failed area-check-compare"; \
	fi; \
	if [ -n "$$failed" ]; then echo "AREA-OWN-CHECKS FAIL$$failed"; exit 1; fi; echo "AREA-OWN-CHECKS PASS"

# POWER OF EACH STAGE
.PHONY: area-stage-power
area-stage-power:
	$(call stage_power,$(AREA_CHECKS_OUT),$(AREA),$(AREA_PART),$(AREA_PART_SIGNOFF),$(AREA_TOP_SIGNOFF))

# PICTURES
# The routed levels of release 1.4 without the grid's wires, for the run records.
runs/compass_acq_area.png: $(AREA_TAPS)/10_taps.odb $(TOP_FLOW)/picture.tcl
	PART_LEF=$(AREA_PART)/views/subarray_corr.lef PICTURE_DEF=$(AREA_TAPS)/10_taps.def PICTURE_PNG=$(AREA_TAPS)/route.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(AREA_TAPS)/picture.log 2>&1 || { tail -20 $(AREA_TAPS)/picture.log; exit 1; }
	convert $(AREA_TAPS)/route.png -resize 1000x -colors 16 -strip $@

runs/subarray_corr_area.png: $(AREA_PART)/6_final.odb flow/subarray_corr/image.tcl
	IMAGE_DEF=$(AREA_PART)/6_final.def IMAGE_PNG=$(AREA_PART)/route.png IMAGE_RESOLUTION=2.0 \
	$(IMAGE_RUN) flow/subarray_corr/image.tcl > $(AREA_PART)/image_route.log 2>&1 || { tail -20 $(AREA_PART)/image_route.log; exit 1; }
	convert $(AREA_PART)/route.png -resize 560x560 -colors 32 PNG8:$@
