include tools/top_flow.mk
include flow/compass_acq/config.mk

TOP_OUT       = build/flow_top
TOP_SYNTH_OUT = $(TOP_OUT)/synth
TOP_FLOW      = flow/compass_acq

TOP_ENV = FLOW_OUT=$(TOP_OUT) TOP_NETLIST=$(TOP_SYNTH_OUT)/synth.v TOP_SDC=$(TOP_SDC) \
          PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST) \
          GRT_SETUP_MARGIN=$(TOP_GRT_MARGIN) GRT_REPAIR_ROUNDS=$(TOP_GRT_ROUNDS) GRT_MAX_SLEW=$(TOP_GRT_MAX_SLEW) PLACE_ROUTABILITY=$(TOP_PLACE_ROUTABILITY) \
          ECO_SETUP_MARGIN=$(TOP_ECO_SETUP) ECO_HOLD_TRIM=$(TOP_ECO_HOLD_TRIM) ECO_ANTENNA_CHECK=$(TOP_ECO_ANTENNA) \
          PIN_BUFFER_CELL=$(TOP_PIN_BUFFER_CELL)

.PHONY: top-synth top-place top-cts top-grt top-route top-final top-gds top-image top-check-floorplan top-early clean-top \
        top-check-phasor top-check-slits top-congestion top-route-image ci-top

# SYNTHESIS
$(TOP_SYNTH_OUT)/inputs.sha: FORCE
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL"; exit 1; }
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_PART_SLOW) $(TOP_PART_LEF) tools/top_synth.tcl,$(TOP_SRAM))

$(TOP_SYNTH_OUT)/synth.v: $(TOP_SYNTH_OUT)/inputs.sha
	rm -rf $(TOP_SYNTH_OUT)/stages $(TOP_SYNTH_OUT)/run.json
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_SYNTH_OUT) \
	SYNTH_MACROS=$(TOP_SRAM) SYNTH_BLOCKS="$(TOP_PART_SLOW) $(TOP_PART_LEF)" \
	$(TOP_SYNTH_RUN) > $(TOP_SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_OUT)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TOP_SYNTH_OUT)/synth.log || true

top-synth: $(TOP_SYNTH_OUT)/synth.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own with a DEF.
# A stage runs again when the content of its inputs changes, not their dates.
TOP_COMMON = $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_SLOW) $(TOP_PART_FAST) $(TOP_FLOW)/load.tcl flow/common/sg13g2.tcl

# top_stage: stage, script, input, further inputs, settings
define top_stage
$(TOP_OUT)/$(1).sha: $(3) FORCE
	$$(call content_stamp,$(3) $$(TOP_COMMON) $(TOP_FLOW)/$(2).tcl $(4),$(5))

$(TOP_OUT)/$(1).odb: $(TOP_OUT)/$(1).sha
	$$(TOP_ENV) $$(PNR_RUN) $(TOP_FLOW)/$(2).tcl > $(TOP_OUT)/$(1).log 2>&1 || { tail -20 $(TOP_OUT)/$(1).log; exit 1; }
	@grep -E '^(PLACE|CTS|GRT|ROUTE|FINAL|ECO) ' $(TOP_OUT)/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_SYNTH_OUT)/synth.v,,))
$(eval $(call top_stage,2_pins,pins,$(TOP_OUT)/1_floorplan.odb,$(TOP_PIN_ORDER),$(if $(TOP_PIN_ORDER),order=$(TOP_PIN_ORDER))))
$(eval $(call top_stage,3_pdn,pdn,$(TOP_OUT)/2_pins.odb,,))
$(eval $(call top_stage,4_scan,scan,$(TOP_OUT)/3_pdn.odb,,))
$(eval $(call top_stage,5_place,place,$(TOP_OUT)/4_scan.odb,$(TOP_FLOW)/routing.tcl,$(strip $(if $(TOP_INPUT_BUFFERS),inputs=$(TOP_INPUT_BUFFERS)) $(if $(TOP_PARTITION_RESET),resets=$(TOP_PARTITION_RESET)) $(if $(TOP_PLACE_ROUTABILITY),routability=$(TOP_PLACE_ROUTABILITY)) $(if $(TOP_PIN_BUFFER_CELL),pin_buffer=$(TOP_PIN_BUFFER_CELL)))))
$(eval $(call top_stage,6_cts,cts,$(TOP_OUT)/5_place.odb,$(TOP_FLOW)/routing.tcl $(PNR_HOOKS)/cts.tcl,))
$(eval $(call top_stage,7_grt,grt,$(TOP_OUT)/6_cts.odb,$(TOP_FLOW)/routing.tcl,$(strip $(if $(TOP_GRT_MARGIN),margin=$(TOP_GRT_MARGIN)) $(if $(TOP_GRT_ROUNDS),rounds=$(TOP_GRT_ROUNDS)) $(if $(TOP_GRT_MAX_SLEW),slew=$(TOP_GRT_MAX_SLEW)))))
$(eval $(call top_stage,8_route,route,$(TOP_OUT)/7_grt.odb,,))
$(eval $(call top_stage,8_eco,eco,$(TOP_OUT)/8_route.odb,flow/common/signoff_parasitics.tcl flow/common/antenna_check.tcl,$(strip $(if $(TOP_ECO_SETUP),setup=$(TOP_ECO_SETUP)) $(if $(TOP_ECO_HOLD_TRIM),trim=$(TOP_ECO_HOLD_TRIM)) $(if $(TOP_ECO_ANTENNA),antenna=$(TOP_ECO_ANTENNA)))))
$(eval $(call top_stage,9_final,finish,$(TOP_OUT)/8_eco.odb,$(PNR_HOOKS)/finish.tcl,))

# GDS
# The final DEF with the drawn cells, the capture RAMs and the partition's routed
# GDS, streamed by KLayout.
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_OUT)/gds.sha: $(TOP_OUT)/9_final.odb FORCE
	$(call content_stamp,$(TOP_OUT)/9_final.def $(TOP_PART_GDS) $(TOP_PART_LEF) $(TOP_FLOW)/gds.py,)

$(TOP_OUT)/9_final.gds: $(TOP_OUT)/gds.sha
	$(TOP_GDS_PYTHON) $(TOP_FLOW)/gds.py $(TOP_OUT)/9_final.def $@ $(TOP_DESIGN) $(TOP_PART_LEF) $(TOP_PART_GDS) > $(TOP_OUT)/gds.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/gds.log; exit 1; }
	@grep '^GDS' $(TOP_OUT)/gds.log

top-place: $(TOP_OUT)/5_place.odb
top-cts: $(TOP_OUT)/6_cts.odb
top-grt: $(TOP_OUT)/7_grt.odb
top-route: $(TOP_OUT)/8_route.odb
top-final: $(TOP_OUT)/9_final.odb
top-gds: $(TOP_OUT)/9_final.gds

# CHECKS AND PICTURE
top-check-floorplan: $(TOP_OUT)/5_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_OUT)/5_place.def $(TOP_PART_LEF) $(TOP_FLOW)/routing.tcl

top-early: $(TOP_OUT)/5_place.odb
	signoff run signoff/compass_acq.toml --early $(TOP_OUT)/5_place.def

# Every phasor path from the NCO to a partition holds two registers: the phasor
# register and the partition's broadcast register.
TOP_CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TOP_PART_SLOW)

top-check-phasor: $(TOP_OUT)/9_final.odb
	python3 scripts/check_phasor_depth.py $(TOP_OUT)/9_final.v 2 $(TOP_CHECK_LIBS)

# TopMetal1 and TopMetal2 stay within the 30 um that the kit allows without slits.
top-check-slits: $(TOP_OUT)/9_final.gds
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(TOP_OUT)/9_final.gds $(TOP_DESIGN)

# The global route's demand and overfull gcells, drawn from the route guides.
top-congestion: $(TOP_OUT)/7_grt.odb
	python3 scripts/congestion_picture.py $(TOP_OUT)/7_grt.def $(TOP_PART_LEF) $(TOP_OUT)/reports/grt.guide \
	    $(TOP_OUT)/reports/grt_congestion.rpt $(TOP_OUT)/congestion.ppm
	convert $(TOP_OUT)/congestion.ppm -resize 1000x -colors 32 -strip PNG8:runs/compass_acq_congestion.png

# The routed top without the grid's wires, for the run records.
top-route-image: $(TOP_OUT)/9_final.odb
	PART_LEF=$(TOP_PART_LEF) PICTURE_DEF=$(TOP_OUT)/9_final.def PICTURE_PNG=$(TOP_OUT)/route.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/picture.log 2>&1 || { tail -20 $(TOP_OUT)/picture.log; exit 1; }
	convert $(TOP_OUT)/route.png -resize 1000x -colors 16 -strip runs/compass_acq_route.png

# CI
# Synthesis, placement and the floorplan and phasor checks of the top against the
# partition's placed views, in folders of their own so that the routed top and the
# partition's hand-off views stay, and the early sign-off run on the placed DEF.
TOP_CI_OUT   = $(TOP_OUT)/ci
TOP_CI_VIEWS = $(TOP_CI_OUT)/part_views

ci-top:
	$(MAKE) place abstract PART_VIEW_STAGE=3_place PART_VIEWS=$(TOP_CI_VIEWS)
	$(MAKE) top-check-floorplan TOP_OUT=$(TOP_CI_OUT) TOP_PART_VIEWS=$(TOP_CI_VIEWS)
	python3 scripts/check_phasor_depth.py $(TOP_CI_OUT)/synth/synth.v 2 $(subst $(TOP_PART_SLOW),$(TOP_CI_VIEWS)/subarray_corr_slow.lib,$(TOP_CHECK_LIBS))
	signoff run signoff/compass_acq.toml --early $(TOP_CI_OUT)/5_place.def --out $(TOP_OUT)/signoff_early -j 4

# The picture is drawn at 2.2 um a pixel, which is the coarsest that still shows
# standard cells, and then reduced to a small file for the run records.
top-image: $(TOP_OUT)/5_place.odb
	PART_LEF=$(TOP_PART_LEF) PICTURE_DEF=$(TOP_OUT)/5_place.def PICTURE_PNG=$(TOP_OUT)/place.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/picture.log 2>&1 || { tail -20 $(TOP_OUT)/picture.log; exit 1; }
	convert $(TOP_OUT)/place.png -resize 1000x -colors 16 -strip runs/compass_acq_place.png

clean-top:
	rm -rf $(TOP_OUT)/*.odb $(TOP_OUT)/*.def $(TOP_OUT)/*.log $(TOP_OUT)/*.sha $(TOP_SYNTH_OUT)

# HAND-OFF VIEWS OF THE BLOCK
# LEF abstract and one timing model per corner of the whole block, each in a
# session of its own from an SDC without driving cells, in the functional mode.
TOP_VIEWS     = $(TOP_OUT)/views
TOP_VIEW_LIBS = $(foreach corner,slow typical fast,$(TOP_VIEWS)/compass_acq_$(corner).lib)

$(TOP_VIEWS)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TOP_VIEWS)/compass_acq_%.lib: $(TOP_OUT)/9_final.odb $(TOP_VIEWS)/views.sdc $(TOP_FLOW)/abstract.tcl
	SIGNOFF_MODE=func FLOW_OUT=$(TOP_OUT) VIEW_OUT=$(TOP_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEWS)/views.sdc \
	PART_LEF=$(TOP_PART_LEF) PART_VIEWS=$(TOP_PART_VIEWS) \
	$(PNR_RUN) $(TOP_FLOW)/abstract.tcl > $(TOP_VIEWS)/$*.log 2>&1 || { tail -20 $(TOP_VIEWS)/$*.log; exit 1; }

$(TOP_VIEWS)/compass_acq.lef: $(TOP_VIEWS)/compass_acq_slow.lib

top-abstract: $(TOP_VIEW_LIBS) $(TOP_VIEWS)/compass_acq.lef
