# RELEASE 1.3: POWER RECOVERY
# Release 1.2's function with clock gates and fewer SRAM reads, laid out anew from
# its RTL by the same flow, floorplan and settings as release 1.0, into folders of
# its own. The sources are a copy of release 1.2's patched sources with the
# patches of eco/lp applied.
LP          = build/lp
LP_SRC      = $(LP)/src
LP_PART     = $(LP)/flow_part
LP_TOP      = $(LP)/flow_top
LP_TAPS     = $(LP)/flow_taps
LP_PATCHES  = $(wildcard eco/lp/*.patch) eco/lp/series
lp_files    = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in design["files"] if not f.endswith(sys.argv[2])))'

.PHONY: lp-src lp-part lp-top lp lp-own-checks

# SOURCES
$(LP)/src.sha: $(FRAMED)/src.done FORCE
	$(call content_stamp,$(LP_PATCHES) scripts/lp_src.sh $(FRAMED)/src.sha,)

$(LP)/src.done: $(LP)/src.sha
	LP_SRC=$(LP_SRC) scripts/lp_src.sh > $(LP)/src.log 2>&1 || { tail -20 $(LP)/src.log; exit 1; }
	@tail -1 $(LP)/src.log
	@touch $@

lp-src: $(LP)/src.done

# LAYOUT
# Each level runs its own stages with the release 1.0 rules, pointed at the new
# sources and folders. The partition places at a density of 0.78 for shorter wires,
# keeps its tap registers in the lane band, builds its clock leaves of buf_4, aims
# its repair 0.2 ns over setup after the tree and 0.15 ns on global routes, and
# buffers routed nets over a slew or load limit (runs/lp_layout_1.rst). The top
# buffers every input beside its pin, so that its timing model holds with a driving
# cell on each input.
LP_PLACE_VARS = PART_KEEP_TAPS=1 PART_DENSITY=0.78
LP_PART_VARS  = PART_OUT=$(LP_PART) PART_VIEWS=$(LP_PART)/views $(LP_PLACE_VARS) \
                PART_CTS_LEAF=sg13g2_buf_4 PART_CTS_MARGIN=0.2 PART_GRT_MARGIN=0.15 PART_DRIVE_FAULTS=1
LP_TOP_VARS  = TOP_OUT=$(LP_TOP) TAPS_OUT=$(LP_TAPS) TOP_PART_VIEWS=$(LP_PART)/views TOP_PART_GDS=$(LP_PART)/6_final.gds \
               TOP_INPUT_BUFFERS=pins

lp-part: $(LP)/src.done
	$(MAKE) --no-print-directory gds abstract $(LP_PART_VARS) PART_RTL="$$($(lp_files) $(LP)/subarray_corr.json /none)"

lp-top: lp-part
	$(MAKE) --no-print-directory taps-gds $(LP_TOP_VARS) TOP_RTL="$$($(lp_files) $(LP)/design.json /subarray_corr.sv)"

lp: lp-top

# CONTINUOUS INTEGRATION
# The partition through placement with its floorplan check, equivalence of the
# placed netlist with the RTL and the early sign-off, then the top through
# placement with its floorplan and phasor checks and its early sign-off, on the
# 1.3 sources and in folders of their own.
.PHONY: lp-ci-partition lp-ci-top
lp-ci-partition: $(LP)/src.done
	$(MAKE) --no-print-directory ci-partition PART_OUT=$(LP)/ci_part $(LP_PLACE_VARS) PART_RTL="$$($(lp_files) $(LP)/subarray_corr.json /none)"

lp-ci-top: lp-ci-partition
	$(MAKE) --no-print-directory ci-top PART_OUT=$(LP)/ci_part $(LP_PLACE_VARS) PART_RTL="$$($(lp_files) $(LP)/subarray_corr.json /none)" \
	    TOP_OUT=$(LP)/ci_top TOP_INPUT_BUFFERS=pins TOP_RTL="$$($(lp_files) $(LP)/design.json /subarray_corr.sv)"

# POWER OF EACH STAGE
# Every stage's database at the typical corner with wires estimated from the
# placement and the activity of the level's whole sign-off run. A level's table
# needs that run first.
LP_PART_STAGES = 3_place 4_cts 5_1_grt 5_2_route 6_final
LP_TOP_STAGES  = flow_top/5_place flow_top/6_cts flow_top/7_grt flow_top/9_final flow_taps/10_taps

# stage_power: results folder, release folder, partition folder, partition run, top run
define stage_power
	@mkdir -p $(1)/stage_power
	@for stage in $(LP_PART_STAGES); do \
	  STAGE_MACROS="$(PART_MACROS)" STAGE_DB=$(3)/$$stage.odb STAGE_SDC=$(PART_SDC) \
	  STAGE_CLOCKED=$$(case $$stage in 3_*) echo 0;; *) echo 1;; esac) \
	  STAGE_ACTIVITY=$(4)/activity/activity.tcl STAGE_REPORT=$(1)/stage_power/part_$$stage.rpt \
	  $(PNR_RUN) scripts/stage_power.tcl > $(1)/stage_power/part_$$stage.log 2>&1 \
	    || { tail -5 $(1)/stage_power/part_$$stage.log; exit 1; }; \
	  total=$$(grep -E '^Total' $(1)/stage_power/part_$$stage.rpt | awk '{print $$5}'); \
	  test -n "$$total" || { echo "STAGE-POWER FAIL subarray_corr $$stage: no total"; exit 1; }; \
	  printf 'STAGE-POWER subarray_corr %-10s %s %s\n' $$stage $$total \
	    "$$(grep -E '^(Clock|Sequential|Combinational|Macro)' $(1)/stage_power/part_$$stage.rpt | awk '{printf "%s %s ", $$1, $$5}')"; \
	done
	@for stage in $(LP_TOP_STAGES); do \
	  name=$$(basename $$stage); \
	  STAGE_MACROS="$(TOP_SRAM)" STAGE_LIBS=$(3)/views/subarray_corr_typical.lib STAGE_DB=$(2)/$$stage.odb STAGE_SDC=$(TOP_SDC) \
	  STAGE_CLOCKED=$$(case $$name in 5_*) echo 0;; *) echo 1;; esac) \
	  STAGE_ACTIVITY=$(5)/activity/activity.tcl STAGE_REPORT=$(1)/stage_power/top_$$name.rpt \
	  $(PNR_RUN) scripts/stage_power.tcl > $(1)/stage_power/top_$$name.log 2>&1 \
	    || { tail -5 $(1)/stage_power/top_$$name.log; exit 1; }; \
	  total=$$(grep -E '^Total' $(1)/stage_power/top_$$name.rpt | awk '{print $$5}'); \
	  test -n "$$total" || { echo "STAGE-POWER FAIL compass_acq $$name: no total"; exit 1; }; \
	  printf 'STAGE-POWER compass_acq   %-10s %s %s\n' $$name $$total \
	    "$$(grep -E '^(Clock|Sequential|Combinational|Macro)' $(1)/stage_power/top_$$name.rpt | awk '{printf "%s %s ", $$1, $$5}')"; \
	done
endef

.PHONY: lp-stage-power
lp-stage-power:
	$(call stage_power,$(LP_CHECKS_OUT),$(LP),$(LP_PART),$(LP_PART_SIGNOFF),$(LP_TOP_SIGNOFF))

# OWN CHECKS OF RELEASE 1.3
# The checks of release 1.2, on the new layouts, their sign-off runs and the new RTL.
LP_CHECKS_OUT   ?= build/checks_lp
LP_PART_SIGNOFF ?= build/signoff/subarray_corr_lp_full
LP_TOP_SIGNOFF  ?= build/signoff/compass_acq_lp_full
LP_CHECK_VARS = CHECKS_OUT=$(LP_CHECKS_OUT) CHECK_PART_DIR=$(LP_PART) CHECK_PART_NETLIST=$(LP_PART)/6_final.v \
    CHECK_PART_DB=$(LP_PART)/6_final.odb CHECK_TOP_DB=$(LP_TAPS)/10_taps.odb \
    CHECK_PART_SIGNOFF=$(LP_PART_SIGNOFF) CHECK_TOP_SIGNOFF=$(LP_TOP_SIGNOFF)

.PHONY: lp-check-final lp-check-sram-hold lp-check-current lp-check-reset-x lp-check-taps lp-check-slits \
        lp-check-phasor lp-check-floorplan lp-check-tracking

lp-check-final:
	CHECK_DESIGN=$(LP_PART)/6_final.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(LP_PART)/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(LP_PART)/check_final.log; exit $$status

lp-check-sram-hold:
	CHECK_DESIGN=$(LP_PART)/6_final.odb CHECK_SPEF=$(LP_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	CHECK_MARGIN=$(PART_SRAM_HOLD) $(PNR_RUN) scripts/check_sram_hold.tcl > $(LP_PART)/check_sram_hold.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(LP_PART)/check_sram_hold.log; exit $$status

lp-check-current:
	CHECK_DESIGN=$(LP_PART)/6_final.def CHECK_CURRENTS=$(LP_PART_SIGNOFF)/ir \
	$(PNR_RUN) scripts/check_current_density.tcl > $(LP_PART)/check_current.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(LP_PART)/check_current.log; exit $$status

lp-check-reset-x: $(LP)/src.done
	scripts/reset_x.sh $(LP_CHECKS_OUT)/reset_x $(CURDIR)/$(LP_SRC)/rtl

lp-check-taps:
	$(MAKE) --no-print-directory top-check-taps TAPS_DEF=$(LP_TAPS)/10_taps.def

lp-check-slits:
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(LP_TAPS)/10_taps.gds $(TOP_DESIGN)

lp-check-phasor:
	python3 scripts/check_phasor_depth.py $(LP_TOP)/9_final.v 2 $(subst $(TOP_PART_SLOW),$(LP_PART)/views/subarray_corr_slow.lib,$(TOP_CHECK_LIBS))

lp-check-floorplan:
	python3 scripts/check_top_floorplan.py $(LP_TOP)/5_place.def $(LP_PART)/views/subarray_corr.lef $(TOP_FLOW)/routing.tcl

lp-check-tracking: $(LP)/src.done
	$(MAKE) --no-print-directory check-tracking TRACKING_DESIGN=$(LP)/design.json TRACKING_OUT=$(LP_CHECKS_OUT)/tracking

# PORTS AGAINST RELEASE 1.2
# Each level's bench runs on release 1.2's RTL and on this release's, with every
# port recorded at each rising edge of clk. The two records of a run must be equal.
lp-check-ports: $(LP)/src.done
	@status=0; \
	scripts/port_trace.sh $(LP_CHECKS_OUT)/ports/subarray_corr $(FRAMED)/subarray_corr.json $(LP)/subarray_corr.json || status=1; \
	scripts/port_trace.sh $(LP_CHECKS_OUT)/ports/compass_acq $(FRAMED)/design.json $(LP)/design.json || status=1; \
	exit $$status

.PHONY: lp-check-ports

# The peak-workload table of doc/ir_em.rst, from release 1.3's closing runs.
LP_IR_EM_RUNS ?= IR_EM_PART_RUN=part_lp_close_1 IR_EM_TOP_RUN=top_lp_close_1

lp-ir-em-table:
	$(MAKE) --no-print-directory ir-em-table $(LP_CHECK_VARS) $(LP_IR_EM_RUNS) \
	    IR_EM_PART_CONFIG=signoff/subarray_corr_lp.toml IR_EM_TOP_CONFIG=signoff/compass_acq_lp.toml

.PHONY: lp-ir-em-table

LP_SHARED_CHECKS = check-scan-partition check-scan-top check-mbist-netlist check-flat-timing check-clock-budget check-ir-em
LP_OWN_CHECKS = lp-check-final lp-check-sram-hold lp-check-current lp-check-reset-x lp-check-taps lp-check-slits \
                lp-check-phasor lp-check-floorplan lp-check-tracking lp-check-ports

lp-own-checks:
	@failed=""; \
	for check in $(LP_SHARED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(LP_CHECK_VARS) CHECK_CLOCK_AFTER= || failed="$$failed $$check"; \
	done; \
	for check in $(LP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "LP-OWN-CHECKS FAIL$$failed"; exit 1; fi; echo "LP-OWN-CHECKS PASS"

# PICTURES
# The routed levels of release 1.3 without the grid's wires, for the run records.
runs/compass_acq_lp.png: $(LP_TAPS)/10_taps.odb $(TOP_FLOW)/picture.tcl
	PART_LEF=$(LP_PART)/views/subarray_corr.lef PICTURE_DEF=$(LP_TAPS)/10_taps.def PICTURE_PNG=$(LP_TAPS)/route.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(LP_TAPS)/picture.log 2>&1 || { tail -20 $(LP_TAPS)/picture.log; exit 1; }
	convert $(LP_TAPS)/route.png -resize 1000x -colors 16 -strip $@

runs/subarray_corr_lp.png: $(LP_PART)/6_final.odb flow/subarray_corr/image.tcl
	IMAGE_DEF=$(LP_PART)/6_final.def IMAGE_PNG=$(LP_PART)/route.png IMAGE_RESOLUTION=2.0 \
	$(IMAGE_RUN) flow/subarray_corr/image.tcl > $(LP_PART)/image_route.log 2>&1 || { tail -20 $(LP_PART)/image_route.log; exit 1; }
	convert $(LP_PART)/route.png -resize 560x560 -colors 32 PNG8:$@
