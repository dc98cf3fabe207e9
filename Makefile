include tools/flow.mk
include flow/subarray_corr/config.mk
-include flow/compass_acq/rules.mk
-include flow/compass_acq/taps.mk
include checks.mk

PART_OUT   = build/flow_part
SYNTH_OUT  = $(PART_OUT)/synth
FLOW_COMMON = flow/common/sg13g2.tcl flow/subarray_corr/lane_band.tcl

.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-partition

.PHONY: synth floorplan place cts grt route eco final gds abstract image ci-partition check-floorplan check-final check-clock check-current check-sram-hold equiv-partition early-partition clean-partition FORCE

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. The
# stamp is rewritten only when the hash of the inputs and settings differs. Each
# shell hashes into a file of its own, because CI's groups stamp the same sources
# side by side.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of $(@F) changed"; fi
endef

# SYNTHESIS
$(SYNTH_OUT)/inputs.sha: FORCE
	$(call content_stamp,$(PART_RTL) $(PART_SDC) tools/synth.tcl,$(PART_DESIGN) N_LANES=$(PART_LANES) $(PART_MACROS))

$(SYNTH_OUT)/synth.v: $(SYNTH_OUT)/inputs.sha
	rm -rf $(SYNTH_OUT)/stages $(SYNTH_OUT)/hints $(SYNTH_OUT)/run.json
	SYNTH_TOP=$(PART_DESIGN) SYNTH_RTL="$(PART_RTL)" SYNTH_PARAMS="N_LANES=$(PART_LANES)" \
	SYNTH_MACROS="$(PART_MACROS)" SYNTH_SDC=$(PART_SDC) SYNTH_OUT=$(SYNTH_OUT) \
	$(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log || true

synth: $(SYNTH_OUT)/synth.v

# FLOORPLAN: macros, pins, scan swap, power grid
$(PART_OUT)/floorplan.sha: $(SYNTH_OUT)/synth.v FORCE
	$(call content_stamp,$(SYNTH_OUT)/synth.v $(PART_SDC) $(FLOW_COMMON) flow/subarray_corr/floorplan.tcl,)

$(PART_OUT)/2_floorplan.odb: $(PART_OUT)/floorplan.sha
	FLOW_OUT=$(PART_OUT) NETLIST=$(SYNTH_OUT)/synth.v SDC=$(PART_SDC) \
	$(PNR_RUN) flow/subarray_corr/floorplan.tcl > $(PART_OUT)/floorplan.log 2>&1 || { tail -20 $(PART_OUT)/floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(PART_OUT)/floorplan.log

floorplan: $(PART_OUT)/2_floorplan.odb

# PLACEMENT: first placement, scan chains, timing-driven placement, repair
$(PART_OUT)/place.sha: $(PART_OUT)/2_floorplan.odb FORCE
	$(call content_stamp,$(PART_OUT)/2_floorplan.odb $(PART_SDC) $(FLOW_COMMON) flow/subarray_corr/place.tcl,seed=$(PART_SEED)$(if $(PART_KEEP_TAPS), taps=$(PART_KEEP_TAPS))$(if $(PART_DENSITY), density=$(PART_DENSITY)))

$(PART_OUT)/3_place.odb: $(PART_OUT)/place.sha
	FLOW_OUT=$(PART_OUT) SDC=$(PART_SDC) PLACE_SEED=$(PART_SEED) KEEP_TAPS=$(PART_KEEP_TAPS) PLACE_DENSITY=$(PART_DENSITY) \
	$(PNR_RUN) flow/subarray_corr/place.tcl > $(PART_OUT)/place.log 2>&1 || { tail -20 $(PART_OUT)/place.log; exit 1; }
	@grep '^PLACE' $(PART_OUT)/place.log
	@cat $(PART_OUT)/reports/place_summary.txt

place: $(PART_OUT)/3_place.odb

# CLOCK TREE TO FINAL DATABASE
# Each stage reads the database of the one before and writes its own. A stage
# stops the flow when its result should not go on: an overflow or a setup miss
# on the global routes stops before detailed routing. The ECO stage pads the SRAM
# inputs that extraction finds short of hold, before fill.
PART_STAGE_ENV = FLOW_OUT=$(PART_OUT) SDC=$(PART_SDC) ROUTE_SEED=$(PART_ROUTE_SEED) CLOCK_SKEW=$(PART_CLOCK_SKEW) \
                 CTS_LEAF_BUFFER=$(PART_CTS_LEAF) RECOVER_POWER_MARGIN=$(PART_RECOVER_POWER) \
                 CTS_SETUP_MARGIN=$(PART_CTS_MARGIN) GRT_SETUP_MARGIN=$(PART_GRT_MARGIN) \
                 KEEP_TAPS=$(PART_KEEP_TAPS) ECO_DRIVE_FAULTS=$(PART_DRIVE_FAULTS) HOLD_MARGIN=$(PART_HOLD_MARGIN) \
                 CTS_MAX_SLEW=$(PART_CTS_SLEW) ECO_SETUP_MARGIN=$(PART_ECO_SETUP)

define part_stage
$(PART_OUT)/$(1).sha: $(PART_OUT)/$(2).odb FORCE
	$$(call content_stamp,$(PART_OUT)/$(2).odb $(PART_SDC) $(FLOW_COMMON) flow/subarray_corr/$(3).tcl,$(4))

$(PART_OUT)/$(5).odb: $(PART_OUT)/$(1).sha
	$(PART_STAGE_ENV) $(PNR_RUN) flow/subarray_corr/$(3).tcl > $(PART_OUT)/$(3).log 2>&1 || { tail -20 $(PART_OUT)/$(3).log; exit 1; }
	@grep -E '^(CTS|GRT|ROUTE|ECO|FINAL) ' $(PART_OUT)/$(3).log || true
endef

$(eval $(call part_stage,cts,3_place,cts,skew=$(PART_CLOCK_SKEW)$(if $(PART_CTS_LEAF), leaf=$(PART_CTS_LEAF))$(if $(PART_CTS_MARGIN), margin=$(PART_CTS_MARGIN))$(if $(PART_KEEP_TAPS), taps=$(PART_KEEP_TAPS))$(if $(PART_HOLD_MARGIN), hold=$(PART_HOLD_MARGIN))$(if $(PART_CTS_SLEW), slew=$(PART_CTS_SLEW)),4_cts))
$(eval $(call part_stage,grt,4_cts,grt,$(if $(PART_RECOVER_POWER),recover=$(PART_RECOVER_POWER))$(if $(PART_GRT_MARGIN), margin=$(PART_GRT_MARGIN))$(if $(PART_KEEP_TAPS), taps=$(PART_KEEP_TAPS))$(if $(PART_HOLD_MARGIN), hold=$(PART_HOLD_MARGIN)),5_1_grt))
$(eval $(call part_stage,route,5_1_grt,route,seed=$(PART_ROUTE_SEED),5_2_route))

# Two rounds of the SRAM hold ECO, each in a session of its own, because a pin
# whose neighbour on the same net was padded can come out shorter once that net
# is routed again.
define part_eco
$(PART_OUT)/eco_$(1).sha: $(PART_OUT)/$(2).odb FORCE
	$$(call content_stamp,$(PART_OUT)/$(2).odb $(PART_SDC) $(FLOW_COMMON) flow/common/signoff_parasitics.tcl flow/common/drive_faults.tcl flow/subarray_corr/eco.tcl,seed=$(PART_ROUTE_SEED)$(if $(PART_DRIVE_FAULTS), drive=$(PART_DRIVE_FAULTS))$(if $(PART_ECO_SETUP), setup=$(PART_ECO_SETUP)))

$(PART_OUT)/$(3).odb: $(PART_OUT)/eco_$(1).sha
	$(PART_STAGE_ENV) ECO_IN=$(2) ECO_OUT=$(3) ECO_ROUND=$(1) $(PNR_RUN) flow/subarray_corr/eco.tcl > $(PART_OUT)/eco_$(1).log 2>&1 \
	    || { tail -20 $(PART_OUT)/eco_$(1).log; exit 1; }
	@grep -E '^ECO ' $(PART_OUT)/eco_$(1).log || true
endef

$(eval $(call part_eco,1,5_2_route,5_3_eco_1))
$(eval $(call part_eco,2,5_3_eco_1,5_3_eco))
$(eval $(call part_stage,final,5_3_eco,finish,,6_final))

cts: $(PART_OUT)/4_cts.odb
grt: $(PART_OUT)/5_1_grt.odb
route: $(PART_OUT)/5_2_route.odb
eco: $(PART_OUT)/5_3_eco.odb
final: $(PART_OUT)/6_final.odb

# GDS
# The final DEF with the drawn cells and SRAMs, streamed by KLayout.
PART_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PART_OUT)/6_final.gds: $(PART_OUT)/6_final.odb flow/subarray_corr/gds.py
	$(PART_GDS_PYTHON) flow/subarray_corr/gds.py $(PART_OUT)/6_final.def $@ $(PART_DESIGN) > $(PART_OUT)/gds.log 2>&1 \
	    || { tail -20 $(PART_OUT)/gds.log; exit 1; }
	@grep '^GDS' $(PART_OUT)/gds.log

gds: $(PART_OUT)/6_final.gds

clean-partition:
	rm -rf $(PART_OUT)

# ABSTRACT FOR THE TOP
# LEF with the TopMetal1 supply pins, and one timing view per corner, each from its
# own session and from an SDC without driving cells.
PART_VIEWS      = $(PART_OUT)/views
PART_VIEW_STAGE = 6_final
PART_VIEW_LEF   = $(PART_VIEWS)/subarray_corr.lef
PART_VIEW_LIBS  = $(foreach corner,slow typical fast,$(PART_VIEWS)/subarray_corr_$(corner).lib)

$(PART_VIEWS)/views.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(PART_VIEWS)/subarray_corr_%.lib: $(PART_OUT)/$(PART_VIEW_STAGE).odb $(PART_VIEWS)/views.sdc flow/subarray_corr/abstract.tcl
	FLOW_OUT=$(PART_OUT) VIEW_OUT=$(PART_VIEWS) VIEW_STAGE=$(PART_VIEW_STAGE) VIEW_CORNER=$* VIEW_SDC=$(PART_VIEWS)/views.sdc \
	$(PNR_RUN) flow/subarray_corr/abstract.tcl > $(PART_VIEWS)/$*.log 2>&1 || { tail -20 $(PART_VIEWS)/$*.log; exit 1; }

$(PART_VIEW_LEF): $(PART_VIEWS)/subarray_corr_slow.lib

abstract: $(PART_VIEW_LIBS) $(PART_VIEW_LEF)

# CHECKS
# The placed partition against the floorplan and scan targets, and the early
# sign-off run of its constraints on the placed DEF.
check-floorplan: $(PART_OUT)/3_place.odb
	CHECK_DESIGN=$(PART_OUT)/3_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl > $(PART_OUT)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(PART_OUT)/check_floorplan.log; exit $$status

# The routed partition against the same floorplan targets, utilization counted
# without fill and decap.
check-final: $(PART_OUT)/6_final.odb
	CHECK_DESIGN=$(PART_OUT)/6_final.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(PART_OUT)/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(PART_OUT)/check_final.log; exit $$status

# Skew, SRAM clock pins and insertion delay of the routed tree at each corner,
# against the views that the top reads.
check-clock: $(PART_VIEW_LIBS)
	@status=0; for corner in slow typical fast; do \
	  CHECK_DESIGN=$(PART_OUT)/6_final.odb CHECK_CORNER=$$corner CHECK_SKEW=$(PART_CLOCK_SKEW) \
	  CHECK_VIEW=$(PART_VIEWS)/subarray_corr_$$corner.lib CHECK_SDC=$(PART_VIEWS)/views.sdc \
	  $(PNR_RUN) scripts/check_clock_tree.tcl > $(PART_OUT)/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|CHECK|Error)' $(PART_OUT)/check_clock_$$corner.log; \
	done; exit $$status

# Current density on every strap and via at 1.25 times the workload's power, from
# the current files of the whole sign-off run on the final DEF.
PART_SIGNOFF_OUT ?= build/signoff/subarray_corr_full

check-current:
	CHECK_DESIGN=$(PART_OUT)/6_final.def CHECK_CURRENTS=$(PART_SIGNOFF_OUT)/ir \
	$(PNR_RUN) scripts/check_current_density.tcl > $(PART_OUT)/check_current.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(PART_OUT)/check_current.log; exit $$status

# Hold into every SRAM input at the fast corner, on the parasitics of the same run.
PART_SRAM_HOLD = 0.1

check-sram-hold:
	CHECK_DESIGN=$(PART_OUT)/6_final.odb CHECK_SPEF=$(PART_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	CHECK_MARGIN=$(PART_SRAM_HOLD) $(PNR_RUN) scripts/check_sram_hold.tcl > $(PART_OUT)/check_sram_hold.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(PART_OUT)/check_sram_hold.log; exit $$status

early-partition: $(PART_OUT)/3_place.odb
	signoff run signoff/subarray_corr.toml --early $(PART_OUT)/3_place.def --out $(PART_OUT)/signoff_early -j 4

ci-partition: place check-floorplan equiv-partition early-partition

# PICTURE
$(PART_OUT)/place.png: $(PART_OUT)/3_place.odb flow/subarray_corr/image.tcl
	IMAGE_DEF=$(PART_OUT)/3_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.0 \
	$(IMAGE_RUN) flow/subarray_corr/image.tcl > $(PART_OUT)/image.log 2>&1 || { tail -20 $(PART_OUT)/image.log; exit 1; }

$(PART_OUT)/route.png: $(PART_OUT)/6_final.odb flow/subarray_corr/image.tcl
	IMAGE_DEF=$(PART_OUT)/6_final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.0 \
	$(IMAGE_RUN) flow/subarray_corr/image.tcl > $(PART_OUT)/image_route.log 2>&1 || { tail -20 $(PART_OUT)/image_route.log; exit 1; }

image: $(PART_OUT)/place.png $(PART_OUT)/route.png

# The committed pictures are reduced copies of the full ones.
runs/subarray_corr_place.png: $(PART_OUT)/place.png
	convert $< -resize 560x560 -colors 32 PNG8:$@

runs/subarray_corr_route.png: $(PART_OUT)/route.png
	convert $< -resize 560x560 -colors 32 PNG8:$@

# EQUIVALENCE
# The placed netlist, without the scan outputs that the RTL ties low, is proved
# equal to the RTL with scan_en held low.
$(PART_OUT)/3_place_function.v: $(PART_OUT)/3_place.odb flow/subarray_corr/netlist.tcl
	FLOW_OUT=$(PART_OUT) NETLIST_STAGE=3_place $(PNR_RUN) flow/subarray_corr/netlist.tcl > $(PART_OUT)/netlist.log 2>&1 \
	    || { tail -20 $(PART_OUT)/netlist.log; exit 1; }

equiv-partition: $(PART_OUT)/3_place_function.v
	EQUIV_DIR=$(PART_OUT)/equiv EQUIV_TOP=$(PART_DESIGN) EQUIV_RTL="$(PART_RTL)" \
	EQUIV_NETLIST=$(PART_OUT)/3_place_function.v EQUIV_HINTS=$(SYNTH_OUT)/hints \
	EQUIV_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(PART_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS='{scan_en: 0}' $(EQUIV_RUN)

# CONTINUOUS INTEGRATION
# The test command of a landing, on release 1.5's sources: model, benches and
# mutants at both levels, the N_LANES job, the partition through placement with its
# checks and the top's placement with its early sign-off (flow/g160_ci.mk).
.PHONY: ci
ci:
	scripts/ci.sh

# N_LANES JOB
# Synthesis and the partition bench at N_LANES 1 to 4 on a release's sources, with
# its clk period and partition constraints: release 1.5's for CI, release 1.4's for
# make signoff-1.4 and release 1.3's for make signoff-1.3. Releases 1.3 and 1.4 run
# clk at 140 MHz with the committed constraints.
LANES_OUT ?= build/lanes
PERIOD_140MHZ = 7.1428

lanes: g160-src
	LANES_SRC=$(G160_SRC) LANES_OUT=$(LANES_OUT) LANES_PERIOD=$(G160_PERIOD) LANES_SDC=$(G160_PART_SDC) scripts/lanes.sh

lanes-1.4: area-src
	LANES_SRC=$(AREA_SRC) LANES_OUT=build/lanes_area LANES_PERIOD=$(PERIOD_140MHZ) LANES_SDC=constraints/subarray_corr.sdc \
	scripts/lanes.sh

lanes-1.3: lp-src
	LANES_SRC=$(LP_SRC) LANES_OUT=build/lanes_lp LANES_PERIOD=$(PERIOD_140MHZ) LANES_SDC=constraints/subarray_corr.sdc \
	scripts/lanes.sh

# SIGN-OFF
# Release 1.5, the 160 MHz grade: both levels laid out anew from the 1.5 sources
# (flow/g160.mk), the partition's whole sign-off run first, then the top's, which
# reads the partition's report, and the grade's own checks on those layouts. The
# own checks come from flow/g160_checks.mk. While that file is missing the target
# fails, so that a run without them never passes.
.PHONY: signoff signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 handoff lanes lanes-1.4 lanes-1.3
signoff: g160
	signoff run signoff/subarray_corr_g160.toml --out build/signoff/subarray_corr_g160_full
	signoff run signoff/compass_acq_g160.toml --out build/signoff/compass_acq_g160_full
	@if [ -f flow/g160_checks.mk ]; then \
	  $(MAKE) --no-print-directory g160-own-checks; \
	else \
	  echo "G160-OWN-CHECKS FAIL not run: flow/g160_checks.mk is missing"; exit 1; \
	fi

# The 140 MHz grade again: both levels laid out anew from the 1.4 sources (flow/area.mk),
# with their whole sign-off runs, own checks and the directed benches of the top, then
# its N_LANES job, which left CI for release 1.5's. The whole runs hold the function checks of both levels, and the
# own checks hold the port traces against release 1.3 and the tracking runs.
signoff-1.4: area
	signoff run signoff/subarray_corr_area.toml --out build/signoff/subarray_corr_area_full
	signoff run signoff/compass_acq_area.toml --out build/signoff/compass_acq_area_full
	$(MAKE) --no-print-directory area-own-checks
	$(MAKE) --no-print-directory check-directed DIRECTED_SRC=$(AREA_SRC) DIRECTED_OUT=build/checks/directed_1.4
	$(MAKE) --no-print-directory lanes-1.4

# Release 1.3 again: both levels laid out anew from the 1.3 sources (flow/lp.mk), with
# their whole sign-off runs and own checks, then its N_LANES job, which left CI for
# release 1.4's.
signoff-1.3: lp
	signoff run signoff/subarray_corr_lp.toml --out build/signoff/subarray_corr_lp_full
	signoff run signoff/compass_acq_lp.toml --out build/signoff/compass_acq_lp_full
	$(MAKE) --no-print-directory lp-own-checks
	$(MAKE) --no-print-directory lanes-1.3

# Release 1.2 again: release 1.0 to GDS, the tap ECO of 1.1 on a copy of the top's
# final database, and the framed ECO on copies of the partition's final database
# and of the tap ECO, with their own checks.
signoff-1.2: gds abstract top-gds taps-gds framed
	signoff run signoff/subarray_corr_framed.toml --out build/signoff/subarray_corr_framed_full
	signoff run signoff/compass_acq_framed.toml --out build/signoff/compass_acq_framed_full
	$(MAKE) --no-print-directory framed-own-checks

# Releases 1.0 and 1.1 again: the 1.0 partition and top, and the tap ECO top, with
# their own checks. Their RTL is the unpatched one.
signoff-1.1: gds abstract top-gds taps-gds
	signoff run signoff/subarray_corr.toml --out build/signoff/subarray_corr_full
	signoff run signoff/compass_acq.toml --out build/signoff/compass_acq_full
	signoff run signoff/compass_acq_taps.toml --out build/signoff/compass_acq_taps_full
	$(MAKE) --no-print-directory own-checks TRACKING_DESIGN=design.json TRACKING_RUNS=doppler

# HAND-OFF VIEWS
# GDS, LEF, Liberty and SDC per corner and mode, routed netlist and SPEF per corner
# of both levels, from the signed-off layouts of release 1.5 and sign-off's own
# extraction. Every SDC, and every timing model with it, is written from the modes
# of the release's own sign-off configurations, whose vars set the grade's clk
# period, and is held to that period as it is written. An earlier release's views
# are built into a folder of their own by naming it, for example
# make handoff HANDOFF_RELEASE=1.4 (build/area, its whole runs and configurations,
# clk at 140 MHz, into build/handoff_area); each HANDOFF_* below can still be set
# on its own.
# Nothing here rebuilds a layout: the inputs are copied in when their content
# changed, and a missing one stops the target. Each timing model is written in a
# session of its own from the handed-off netlist and SPEF of its corner, the top's
# with the partition's model of the same corner and mode in each instance.
HANDOFF_RELEASE ?= 1.5
handoff_name_1.5    = g160
handoff_name_1.4    = area
handoff_name_1.3    = lp
handoff_period_1.5  = $(G160_PERIOD)
handoff_period_1.4  = $(PERIOD_140MHZ)
handoff_period_1.3  = $(PERIOD_140MHZ)
handoff_folder_1.5  = build/handoff
handoff_signoff_1.5 = make signoff
HANDOFF_NAME = $(or $(handoff_name_$(HANDOFF_RELEASE)),$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), not 1.5, 1.4 or 1.3))

HANDOFF              ?= $(or $(handoff_folder_$(HANDOFF_RELEASE)),build/handoff_$(HANDOFF_NAME))
HANDOFF_PART_SIGNOFF ?= build/signoff/subarray_corr_$(HANDOFF_NAME)_full
HANDOFF_TOP_SIGNOFF  ?= build/signoff/compass_acq_$(HANDOFF_NAME)_full
HANDOFF_PART_CONFIG  ?= signoff/subarray_corr_$(HANDOFF_NAME).toml
HANDOFF_TOP_CONFIG   ?= signoff/compass_acq_$(HANDOFF_NAME).toml
HANDOFF_PART_GDS     ?= build/$(HANDOFF_NAME)/flow_part/6_final.gds
HANDOFF_PART_LEF     ?= build/$(HANDOFF_NAME)/flow_part/views/subarray_corr.lef
HANDOFF_TOP_DB       ?= build/$(HANDOFF_NAME)/flow_taps/10_taps.odb
HANDOFF_TOP_GDS      ?= build/$(HANDOFF_NAME)/flow_taps/10_taps.gds
HANDOFF_TOP_DEF      ?= build/$(HANDOFF_NAME)/flow_taps/10_taps.def
HANDOFF_PERIOD       ?= $(handoff_period_$(HANDOFF_RELEASE))
HANDOFF_PERIOD_func   = $(HANDOFF_PERIOD)
HANDOFF_PERIOD_shift  = 50.0
HANDOFF_WORK          = $(HANDOFF)/work
HANDOFF_LEVELS        = subarray_corr compass_acq
HANDOFF_MODES         = func shift
HANDOFF_CORNERS       = slow typical fast
HANDOFF_SPEF_NAMES    = slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_spef_name     = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_SPEF_NAMES)))
handoff_signoff       = $(if $(filter compass_acq,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_PART_SIGNOFF))
handoff_config        = $(if $(filter compass_acq,$(1)),$(HANDOFF_TOP_CONFIG),$(HANDOFF_PART_CONFIG))
handoff_missing       = run $(or $(handoff_signoff_$(HANDOFF_RELEASE)),make signoff-$(HANDOFF_RELEASE)) first

.PHONY: handoff-views handoff-compare

# COPIES
# handoff_copy: target, source
define handoff_copy
$(1): FORCE
	@test -s $(2) || { echo "missing $(2): $(handoff_missing)"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { cp $(2) $$@; echo "handoff: $$@ from $(2)"; }
endef

$(eval $(call handoff_copy,$(HANDOFF)/subarray_corr/subarray_corr.gds,$(HANDOFF_PART_GDS)))
$(eval $(call handoff_copy,$(HANDOFF)/subarray_corr/subarray_corr.lef,$(HANDOFF_PART_LEF)))
$(eval $(call handoff_copy,$(HANDOFF)/compass_acq/compass_acq.gds,$(HANDOFF_TOP_GDS)))
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,$(call handoff_signoff,$(level))/layout/final.v))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(call handoff_signoff,$(level))/parasitics/$(call handoff_spef_name,$(corner)).spef))))

# CONSTRAINTS
# Each mode as sign-off reads it: whole for the sign-off sessions below, and without
# driving cells and derates for the views, whose arcs would otherwise take both in.
# The stamp follows the names and content of the configurations, so that views of
# another release in the same folder are not taken for current. An SDC whose clk
# period is not the release's is deleted again and stops the target.
$(HANDOFF_WORK)/configs.sha: FORCE
	$(call content_stamp,$(HANDOFF_PART_CONFIG) $(HANDOFF_TOP_CONFIG),$(HANDOFF_PART_CONFIG) $(HANDOFF_TOP_CONFIG) period=$(HANDOFF_PERIOD))

# handoff_period: mode
handoff_period = out=$$$$(python3 scripts/check_sdc_period.py --clock clk --period $$(HANDOFF_PERIOD_$(1)) $$@ 2>&1) \
    || { echo "$$$$out"; rm -f $$@; exit 1; }

define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_%.sdc: $(HANDOFF_WORK)/configs.sha $(call handoff_config,$(1)) $(wildcard constraints/$(1)*.sdc) \
    scripts/mode_sdc.py scripts/check_sdc_period.py scripts/sdc_clocks.tcl
	@mkdir -p $$(@D)
	python3 scripts/mode_sdc.py --form $$* $(call handoff_config,$(1)) $(2) $$@
	@$(call handoff_period,$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# The period check must pass the grade's func mode, and fail release 1.4's, a
# missing file and an SDC that creates no clk.
SDC_PERIOD_TEST = $(CHECKS_OUT)/sdc_period

test-sdc-period:
	@mkdir -p $(SDC_PERIOD_TEST)
	python3 scripts/mode_sdc.py --form views signoff/subarray_corr_g160.toml func $(SDC_PERIOD_TEST)/grade.sdc
	python3 scripts/mode_sdc.py --form views signoff/subarray_corr_area.toml func $(SDC_PERIOD_TEST)/release_1.4.sdc
	grep -v create_clock $(SDC_PERIOD_TEST)/grade.sdc > $(SDC_PERIOD_TEST)/no_clock.sdc
	python3 scripts/check_sdc_period.py --clock clk --period $(G160_PERIOD) $(SDC_PERIOD_TEST)/grade.sdc
	@for case in "release_1.4:clk at 7.1428 ns, not $(G160_PERIOD) ns" "missing:missing file" "no_clock:no clock clk"; do \
	  file=$(SDC_PERIOD_TEST)/$${case%%:*}.sdc; \
	  if python3 scripts/check_sdc_period.py --clock clk --period $(G160_PERIOD) $$file > $$file.txt 2>&1; then \
	    echo "SDC-PERIOD TEST FAIL $$file passed"; exit 1; \
	  fi; \
	  grep -qF "$${case#*:}" $$file.txt || { echo "SDC-PERIOD TEST FAIL $$file failed otherwise:"; cat $$file.txt; exit 1; }; \
	  echo "ok   $$file fails: $${case#*:}"; \
	done; echo "SDC-PERIOD TEST PASS"

.PHONY: test-sdc-period

# STAND-ALONE SDC
# The project's constraints count port budgets from a register that the sign-off
# helper picks in the session, the one nearest the mean clock arrival at that
# corner. Each corner and mode is timed as sign-off times it, the top with the
# partition's model, and the registers picked go into the handed-off SDC of that
# corner and mode, which then reads no file. These sessions run in sign-off's own
# timer with the LEF loaded, because the helper leaves out the blocks that it finds
# in the database. The router's timer takes another branch of the helper, and plain
# OpenSTA sees no blocks, so both pick other registers.
HANDOFF_SIGNOFF_STA ?= openroad -no_init -exit
HANDOFF_STA         ?= sta -no_init -exit

# handoff_own: level, mode, corner, further inputs, further settings
define handoff_own
$(HANDOFF_WORK)/$(1)_$(2)_$(3)_own.log: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
    $(HANDOFF_WORK)/$(1)_$(2)_whole.sdc scripts/handoff_sdc_ports.tcl $(4)
	@start=$$$$(date +%s); \
	SDC_SIDE=signoff SDC_CORNER=$(3) SDC_DESIGN=$(1) SDC_NETLISTS=$(HANDOFF)/$(1)/$(1).v \
	SDC_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC_FILE=$(HANDOFF_WORK)/$(1)_$(2)_whole.sdc $(5) \
	$$(HANDOFF_SIGNOFF_STA) scripts/handoff_sdc_ports.tcl > $$@.part 2>&1 && grep -q '^PORTS done' $$@.part \
	    || { tail -20 $$@.part; exit 1; }; \
	mv $$@.part $$@; echo "handoff: $$@ in $$$$(( $$$$(date +%s) - start )) s"

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3)_own.log $(HANDOFF_WORK)/configs.sha $(call handoff_config,$(1)) \
    $(wildcard constraints/$(1)*.sdc) scripts/mode_sdc.py scripts/check_sdc_period.py scripts/sdc_clocks.tcl
	@mkdir -p $$(@D)
	python3 scripts/mode_sdc.py --form handoff --references $$< --corner $(3) $(call handoff_config,$(1)) $(2) $$@
	@$(call handoff_period,$(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_own,subarray_corr,$(mode),$(corner),,SDC_LIBS= SDC_LEFS=))\
  $(eval $(call handoff_own,compass_acq,$(mode),$(corner),$(HANDOFF)/subarray_corr/subarray_corr_$(mode)_$(corner).lib $(HANDOFF)/subarray_corr/subarray_corr.lef,\
    SDC_LIBS=$(HANDOFF)/subarray_corr/subarray_corr_$(mode)_$(corner).lib SDC_LEFS=$(HANDOFF)/subarray_corr/subarray_corr.lef))))

# TIMING MODELS
# handoff_lib: level, mode, corner, further inputs, further settings
define handoff_lib
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
    $(HANDOFF_WORK)/$(1)_$(2)_views.sdc flow/$(1)/abstract.tcl $(FLOW_COMMON) $(4)
	@mkdir -p $(HANDOFF_WORK)
	@start=$$$$(date +%s); \
	VIEW_OUT=$$(@D) VIEW_CORNER=$(3) VIEW_MODE=$(2) VIEW_SDC=$(HANDOFF_WORK)/$(1)_$(2)_views.sdc \
	VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef $(5) \
	$$(PNR_RUN) flow/$(1)/abstract.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }; \
	echo "handoff: $$@ in $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_lib,subarray_corr,$(mode),$(corner),,))\
  $(eval $(call handoff_lib,compass_acq,$(mode),$(corner),$(HANDOFF)/subarray_corr/subarray_corr_$(mode)_$(corner).lib $(HANDOFF)/subarray_corr/subarray_corr.lef,\
    PART_LEF=$(HANDOFF)/subarray_corr/subarray_corr.lef VIEW_PART_LIB=$(HANDOFF)/subarray_corr/subarray_corr_$(mode)_$(corner).lib))))

# The top's abstract, with its supply pins, from the tap ECO's database. Its
# TopMetal2 obstruction is cut back from the tap pins, so that a chip strap can land
# on each from beyond the outline.
$(HANDOFF_WORK)/top_db.sha: FORCE
	@test -s $(HANDOFF_TOP_DB) || { echo "missing $(HANDOFF_TOP_DB): $(handoff_missing)"; exit 1; }
	$(call content_stamp,$(HANDOFF_TOP_DB) flow/compass_acq/taps_lef.tcl scripts/lef_tap_obstruction.py,)

$(HANDOFF)/compass_acq/compass_acq.lef: $(HANDOFF_WORK)/top_db.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	TAPS_DB=$(HANDOFF_TOP_DB) VIEW_LEF=$@ $(PNR_RUN) flow/compass_acq/taps_lef.tcl > $(HANDOFF_WORK)/compass_acq_lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/compass_acq_lef.log; exit 1; }; \
	python3 scripts/lef_tap_obstruction.py $@ || { rm -f $@; exit 1; }; \
	echo "handoff: $@ in $$(( $$(date +%s) - start )) s"

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
                  $(HANDOFF)/$(level)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

handoff-views: $(HANDOFF_FILES)

# MODELS AGAINST THE ROUTED NETLISTS
# Setup, hold and clock-to-output at every port, from each level's models and from
# its routed netlists with their SPEF, under the views' constraints on both sides,
# at the slow and fast corners in both modes. The driven form puts the driving
# cells back on the data inputs, where a model's input pin, a lumped capacitance,
# loads the driver more than the routed net does. make handoff judges both forms;
# handoff-compare takes its form from HANDOFF_COMPARE_FORM.
# The tolerance of 20 ps is a tenth of the 0.21 ns setup uncertainty and under half
# the 0.05 ns hold uncertainty, so a model within it moves no sign-off margin.
# The top's resets are measured and not judged: their only constraint is a max
# delay that ignores clock latency, which the model's recovery arcs contain.
HANDOFF_TOLERANCE       ?= 0.020
HANDOFF_ESTIMATE_subarray_corr ?=
HANDOFF_ESTIMATE_compass_acq   ?=
HANDOFF_COMPARE_FORM    ?= views
HANDOFF_COMPARE_CORNERS  = slow fast
HANDOFF_GROUPS_subarray_corr = $(foreach mode,$(HANDOFF_MODES),--groups $(mode)=cfg,corr,in,mbist,scan)
HANDOFF_GROUPS_compass_acq   = $(foreach mode,$(HANDOFF_MODES),--groups $(mode)=fe,dm,rp,tp) \
                               --unjudged rst_n --unjudged rp_rst_n --unjudged tp_trst_n

# handoff_compare_args: level, form
handoff_compare_args = --level $(1) --out $(HANDOFF_WORK)/compare_$(2)_$(1) --tolerance $(HANDOFF_TOLERANCE) \
    $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--corner $(corner)) $(HANDOFF_GROUPS_$(1)) \
    $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_WORK)/$(1)_$(mode)_$(2).sdc \
      $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--model $(corner):$(mode)=$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib)) \
    $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--spef $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(if $(HANDOFF_ESTIMATE_$(1)),--estimate "$(HANDOFF_ESTIMATE_$(1))")

# handoff_compare_inputs: form
handoff_compare_inputs = $(filter %.lib %.v %.spef,$(HANDOFF_FILES)) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_$(1).sdc))

# handoff_compare: form
define handoff_compare
	@status=0; \
	PNR_RUN="$(PNR_RUN)" python3 scripts/compare_timing_model.py $(call handoff_compare_args,subarray_corr,$(1)) \
	    --netlist $(HANDOFF)/subarray_corr/subarray_corr.v > $(HANDOFF_WORK)/compare_$(1)_subarray_corr.txt 2>&1 || status=1; \
	PNR_RUN="$(PNR_RUN)" python3 scripts/compare_timing_model.py $(call handoff_compare_args,compass_acq,$(1)) \
	    --netlist $(HANDOFF)/subarray_corr/subarray_corr.v --netlist $(HANDOFF)/compass_acq/compass_acq.v \
	    --part-cell subarray_corr $(foreach corner,$(HANDOFF_COMPARE_CORNERS),--part-spef $(corner)=$(HANDOFF)/subarray_corr/subarray_corr_$(corner).spef) \
	    > $(HANDOFF_WORK)/compare_$(1)_compass_acq.txt 2>&1 || status=1; \
	for level in $(HANDOFF_LEVELS); do \
	  printf '$(1): '; grep '^TIMING-MODEL ' $(HANDOFF_WORK)/compare_$(1)_$$level.txt \
	    || { echo "TIMING-MODEL $$level FAIL no summary in $(HANDOFF_WORK)/compare_$(1)_$$level.txt"; status=1; }; \
	done; exit $$status
endef

HANDOFF_COMPARE_INPUTS = $(call handoff_compare_inputs,$(HANDOFF_COMPARE_FORM))

handoff-compare: $(HANDOFF_COMPARE_INPUTS)
	$(call handoff_compare,$(HANDOFF_COMPARE_FORM))

handoff-compare-driven: $(call handoff_compare_inputs,driven)
	$(call handoff_compare,driven)

# The comparison must fail on the partition's slow model with one clock-to-output
# table scaled by 1.05, on a missing model, on a line the session did not write
# and on a port group that the block lacks. The driven test runs the same cases
# under the driven constraints, and two more on in_valid: its setup tables 30 ps
# later, and its pin capacitance twenty times the model's, which only a driving
# cell turns into delay.
handoff_compare_test_args = --level subarray_corr \
    --netlist $(HANDOFF)/subarray_corr/subarray_corr.v --spef $(HANDOFF)/subarray_corr/subarray_corr_slow.spef \
    --model $(HANDOFF)/subarray_corr/subarray_corr_func_slow.lib --sdc $(HANDOFF_WORK)/subarray_corr_func_$(1).sdc \
    --groups cfg,corr,in,mbist,scan --pin 'corr_iq[3]' --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_WORK)/compare_test_$(1)

handoff-compare-test: $(HANDOFF_COMPARE_INPUTS)
	PNR_RUN="$(PNR_RUN)" python3 scripts/test_compare_timing_model.py $(call handoff_compare_test_args,$(HANDOFF_COMPARE_FORM))

handoff-compare-driven-test: $(call handoff_compare_inputs,driven)
	PNR_RUN="$(PNR_RUN)" python3 scripts/test_compare_timing_model.py $(call handoff_compare_test_args,driven) \
	    --driven-pin in_valid --shift 0.030 --capacitance 20

.PHONY: handoff-compare-test handoff-compare-driven handoff-compare-driven-test

# HANDED-OFF SDC AGAINST THE OWN CONSTRAINTS
# The receiver's timer reads the handed-off files of each corner and mode with its
# defaults and nothing else, and every command that reads a file stops it. Its
# worst setup and hold slack of each port group must match the sign-off session's
# within 1 ps, and no SDC in a level's folder may read a file or name the helper.
HANDOFF_SDC_TOLERANCE ?= 0.001
HANDOFF_SDC_CORNERS   ?= $(HANDOFF_CORNERS)
HANDOFF_SDC_JOBS      ?= 3

handoff_sdc_args = --level $(1) --out $(HANDOFF_WORK)/sdc_$(1) --tolerance $(HANDOFF_SDC_TOLERANCE) \
    --timer "$(HANDOFF_STA)" --jobs $(HANDOFF_SDC_JOBS) --scan $(HANDOFF)/$(1) $(HANDOFF_GROUPS_$(1)) \
    --netlist $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_SDC_CORNERS),--spef $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
      --sdc $(mode):$(corner)=$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc --own $(mode):$(corner)=$(HANDOFF_WORK)/$(1)_$(mode)_$(corner)_own.log \
      $(if $(filter compass_acq,$(1)),--lib $(mode):$(corner)=$(HANDOFF)/subarray_corr/subarray_corr_$(mode)_$(corner).lib)))

HANDOFF_SDC_INPUTS = $(filter %.lib %.v %.spef %.sdc,$(HANDOFF_FILES)) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
      $(HANDOFF_WORK)/$(level)_$(mode)_$(corner)_own.log)))

handoff-sdc: $(HANDOFF_SDC_INPUTS)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/check_handoff_sdc.py $(call handoff_sdc_args,$(level)) \
	    > $(HANDOFF_WORK)/sdc_$(level).txt 2>&1 || status=1; \
	  grep '^HANDOFF-SDC ' $(HANDOFF_WORK)/sdc_$(level).txt || { echo "HANDOFF-SDC $(level) FAIL no summary"; status=1; };) \
	exit $$status

# The check must fail on the partition's own SDC that sources the helper, on a
# handed-off SDC with the input budget 2 ps longer, on a missing session log, on a
# line the session did not write and on a port group that the block lacks.
handoff-sdc-test: $(HANDOFF_SDC_INPUTS) $(HANDOFF_WORK)/subarray_corr_func_whole.sdc
	python3 scripts/test_check_handoff_sdc.py --level subarray_corr --netlist $(HANDOFF)/subarray_corr/subarray_corr.v \
	    --spef $(HANDOFF)/subarray_corr/subarray_corr_slow.spef --sdc $(HANDOFF)/subarray_corr/subarray_corr_func_slow.sdc \
	    --sourcing $(HANDOFF_WORK)/subarray_corr_func_whole.sdc --own $(HANDOFF_WORK)/subarray_corr_func_slow_own.log \
	    --groups cfg,corr,in,mbist,scan --timer "$(HANDOFF_STA)" --tolerance $(HANDOFF_SDC_TOLERANCE) --out $(HANDOFF_WORK)/sdc_test

.PHONY: handoff-sdc handoff-sdc-test

# ABSTRACTS AND THE MERGED GDS
# Every port of the netlist has a pin, every routing layer is obstructed, and the
# supply pins are the partition's TopMetal1 straps and the top's TopMetal2 taps (six
# VDD fingers and twelve VSS halves) at the sources that sign-off's power check uses.
# A straight strap from beyond the outline lands on each tap (the supply-tap check,
# with the LEF). The top's GDS holds the handed-off partition, shape for shape, in
# every instance.
HANDOFF_LEF_subarray_corr = --obstructed Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 \
                            --supply VDD:TopMetal1:0 --supply VSS:TopMetal1:0
HANDOFF_LEF_compass_acq   = --obstructed Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 \
                            --supply VDD:TopMetal2:6 --supply VSS:TopMetal2:12 --sources $(HANDOFF_TOP_CONFIG)

handoff-check-layout: $(filter %.lef %.v %.gds,$(HANDOFF_FILES))
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/check_lef_abstract.py $(HANDOFF)/$(level)/$(level).lef \
	    $(HANDOFF)/$(level)/$(level).v $(level) $(HANDOFF_LEF_$(level)) > $(HANDOFF_WORK)/lef_$(level).txt 2>&1 || status=1; \
	  grep '^LEF-ABSTRACT ' $(HANDOFF_WORK)/lef_$(level).txt || { echo "LEF-ABSTRACT $(level) FAIL no summary"; status=1; };) \
	$(PART_GDS_PYTHON) scripts/check_merged_gds.py $(HANDOFF)/compass_acq/compass_acq.gds compass_acq \
	    $(HANDOFF)/subarray_corr/subarray_corr.gds subarray_corr > $(HANDOFF_WORK)/merged_gds.txt 2>&1 || status=1; \
	grep '^MERGED-GDS ' $(HANDOFF_WORK)/merged_gds.txt || { echo "MERGED-GDS FAIL no summary"; status=1; }; \
	python3 scripts/check_supply_taps.py $(HANDOFF_TOP_DEF) --lef $(HANDOFF)/compass_acq/compass_acq.lef > $(HANDOFF_WORK)/taps.txt 2>&1 || status=1; \
	tail -1 $(HANDOFF_WORK)/taps.txt; \
	exit $$status

.PHONY: handoff-check-layout

handoff: handoff-views
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-layout || status=1; \
	$(MAKE) --no-print-directory handoff-compare HANDOFF_COMPARE_FORM=views || status=1; \
	$(MAKE) --no-print-directory handoff-compare-driven || status=1; \
	$(MAKE) --no-print-directory handoff-sdc || status=1; \
	ls -l $(HANDOFF)/subarray_corr $(HANDOFF)/compass_acq; exit $$status

# RELEASE 1.2
# The framed ECO reads the variables above, so it comes last.
-include flow/framed.mk
-include flow/lp.mk
-include flow/area.mk
-include flow/area_compare.mk
-include flow/g160.mk
-include flow/g160_ci.mk
-include flow/g160_checks.mk
include flow/directed.mk
