# RELEASE 1.2: FRAMED WINDOW AND FRAME GATE
# A functional ECO on copies of the signed-off databases: the partition's final
# database and the tap ECO's top. Nothing upstream is rebuilt. The patched sources
# live in a copy under build/framed/src; the new logic is synthesized alone and
# placed into each database at the nets that the RTL patch names.
FRAMED          = build/framed
FRAMED_SRC      = $(FRAMED)/src
FRAMED_PART     = $(FRAMED)/flow_part
FRAMED_TOP      = $(FRAMED)/flow_top
FRAMED_PATCHES  = $(wildcard eco/framed/*.patch) eco/framed/series
FRAMED_PART_RTL = $(addprefix $(FRAMED_SRC)/,$(PART_RTL))
FRAMED_TOP_RTL  = $(addprefix $(FRAMED_SRC)/,$(TOP_RTL))

.PHONY: framed-src framed-synth framed-part framed-part-gds framed-part-views framed-top framed-top-gds framed

# PATCHED SOURCES
$(FRAMED)/src.sha: FORCE
	$(call content_stamp,$(FRAMED_PATCHES) scripts/framed_src.sh $(shell git ls-files -- Makefile checks.mk constraints design.json designs flow model rtl scripts tb tests tools 2>/dev/null),)

$(FRAMED)/src.done: $(FRAMED)/src.sha
	FRAMED_SRC=$(FRAMED_SRC) scripts/framed_src.sh > $(FRAMED)/src.log 2>&1 || { tail -20 $(FRAMED)/src.log; exit 1; }
	@tail -1 $(FRAMED)/src.log
	@touch $@

framed-src: $(FRAMED)/src.done

# RESYNTHESIZED PATCHED RTL
# The reference of each level's equivalence check (files.synth). The synthesis
# commands take their output folder from these variables.
$(FRAMED)/synth_part/synth.v: SYNTH_OUT = $(FRAMED)/synth_part
$(FRAMED)/synth_top/synth.v: TOP_SYNTH_OUT = $(FRAMED)/synth_top
$(FRAMED)/synth_part/synth.v: $(FRAMED)/src.done tools/synth.tcl $(PART_SDC)
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$(PART_DESIGN) SYNTH_RTL="$(FRAMED_PART_RTL)" SYNTH_PARAMS="N_LANES=$(PART_LANES)" \
	SYNTH_MACROS="$(PART_MACROS)" SYNTH_SDC=$(PART_SDC) SYNTH_OUT=$(@D) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log || true

$(FRAMED)/synth_top/synth.v: $(FRAMED)/src.done $(FRAMED_PART)/views/subarray_corr_slow.lib tools/top_synth.tcl $(TOP_SDC)
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_RTL="$(FRAMED_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(@D) \
	SYNTH_MACROS=$(TOP_SRAM) SYNTH_BLOCKS="$(FRAMED_PART)/views/subarray_corr_slow.lib $(FRAMED_PART)/views/subarray_corr.lef" \
	$(TOP_SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log || true

framed-synth: $(FRAMED)/synth_part/synth.v $(FRAMED)/synth_top/synth.v

# NEW LOGIC, SYNTHESIZED ALONE
# framed_logic: name, top module, sources, constraints
define framed_logic
$(FRAMED)/$(1)/synth.v: SYNTH_OUT = $(FRAMED)/$(1)
$(FRAMED)/$(1)/synth.v: $(3) $(4) tools/synth.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$$(@D) \
	$$(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@$$(SYNTH_SUMMARY) $$(@D)/synth.log || true
endef

$(eval $(call framed_logic,logic_part,subarray_corr_window,eco/framed/subarray_corr_window.sv,eco/framed/subarray_corr_window.sdc))
$(eval $(call framed_logic,logic_top,compass_acq_gate,rtl/clock_gate.sv eco/framed/compass_acq_gate.sv,eco/framed/compass_acq_gate.sdc))

# The top's new logic keeps its sums as modules of their own; the edit list takes
# it flat.
$(FRAMED)/logic_top/flat.v: $(FRAMED)/logic_top/synth.v
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_verilog $<; hierarchy -top compass_acq_gate; flatten; opt_clean -purge; write_verilog -noattr -noexpr $@" \
	    > $(@D)/flat.log 2>&1 || { tail -5 $(@D)/flat.log; exit 1; }

# PARTITION ECO
# The edit list comes from the signed-off netlist and placement and the new
# logic; the ECO stage places, repairs, routes and fills on a copy of 6_final.
FRAMED_PART_START = $(PART_OUT)/6_final

$(FRAMED_PART)/edits.tcl: $(FRAMED_PART_START).odb $(FRAMED)/logic_part/synth.v scripts/framed_partition_edits.py scripts/eco_edits.py scripts/netlist_graph.py
	@mkdir -p $(@D)
	python3 scripts/framed_partition_edits.py --netlist $(FRAMED_PART_START).v --def $(FRAMED_PART_START).def \
	    --eco $(FRAMED)/logic_part/synth.v --lanes $(PART_LANES) --out $@.part > $(@D)/edits.log 2>&1 \
	    || { tail -5 $(@D)/edits.log; exit 1; }
	@mv $@.part $@
	@head -1 $(@D)/edits.log

$(FRAMED_PART)/framed.sha: $(FRAMED_PART)/edits.tcl FORCE
	$(call content_stamp,$(FRAMED_PART_START).odb $(FRAMED_PART)/edits.tcl $(PART_SDC) $(FLOW_COMMON) flow/common/framed_eco.tcl flow/subarray_corr/framed.tcl,)

$(FRAMED_PART)/6_framed.odb: $(FRAMED_PART)/framed.sha
	@mkdir -p $(FRAMED_PART)/reports
	FLOW_OUT=$(FRAMED_PART) FRAMED_START=$(FRAMED_PART_START).odb FRAMED_EDITS=$(FRAMED_PART)/edits.tcl SDC=$(PART_SDC) \
	$(PNR_RUN) flow/subarray_corr/framed.tcl > $(FRAMED_PART)/framed.log 2>&1 || { tail -20 $(FRAMED_PART)/framed.log; exit 1; }
	@grep -E '^FRAMED ' $(FRAMED_PART)/framed.log

$(FRAMED_PART)/6_framed.gds: $(FRAMED_PART)/6_framed.odb flow/subarray_corr/gds.py
	$(PART_GDS_PYTHON) flow/subarray_corr/gds.py $(FRAMED_PART)/6_framed.def $@ $(PART_DESIGN) > $(FRAMED_PART)/gds.log 2>&1 \
	    || { tail -20 $(FRAMED_PART)/gds.log; exit 1; }
	@grep '^GDS' $(FRAMED_PART)/gds.log

framed-part: $(FRAMED_PART)/6_framed.odb
framed-part-gds: $(FRAMED_PART)/6_framed.gds

# The partition's views for the top, each corner in a session of its own.
FRAMED_PART_VIEWS = $(FRAMED_PART)/views

$(FRAMED_PART_VIEWS)/views.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(FRAMED_PART_VIEWS)/subarray_corr_%.lib: $(FRAMED_PART)/6_framed.odb $(FRAMED_PART_VIEWS)/views.sdc flow/subarray_corr/abstract.tcl
	FLOW_OUT=$(FRAMED_PART) VIEW_OUT=$(FRAMED_PART_VIEWS) VIEW_STAGE=6_framed VIEW_CORNER=$* VIEW_SDC=$(FRAMED_PART_VIEWS)/views.sdc \
	$(PNR_RUN) flow/subarray_corr/abstract.tcl > $(FRAMED_PART_VIEWS)/$*.log 2>&1 || { tail -20 $(FRAMED_PART_VIEWS)/$*.log; exit 1; }

$(FRAMED_PART_VIEWS)/subarray_corr.lef: $(FRAMED_PART_VIEWS)/subarray_corr_slow.lib

framed-part-views: $(foreach corner,slow typical fast,$(FRAMED_PART_VIEWS)/subarray_corr_$(corner).lib) $(FRAMED_PART_VIEWS)/subarray_corr.lef

# TOP ECO
# On a copy of the tap ECO's database, with the framed partition's views.
FRAMED_TOP_START = $(TAPS_OUT)/10_taps

$(FRAMED_TOP)/edits.tcl: $(FRAMED_TOP_START).odb $(TOP_OUT)/9_final.v $(FRAMED)/logic_top/flat.v $(FRAMED_PART_VIEWS)/subarray_corr.lef scripts/framed_top_edits.py scripts/eco_edits.py scripts/netlist_graph.py
	@mkdir -p $(@D)
	python3 scripts/framed_top_edits.py --netlist $(TOP_OUT)/9_final.v --def $(FRAMED_TOP_START).def \
	    --eco $(FRAMED)/logic_top/flat.v --part-lef $(FRAMED_PART_VIEWS)/subarray_corr.lef --out $@.part > $(@D)/edits.log 2>&1 || { tail -5 $(@D)/edits.log; exit 1; }
	@mv $@.part $@
	@cat $(@D)/edits.log

$(FRAMED_TOP)/framed.sha: $(FRAMED_TOP)/edits.tcl framed-part-views FORCE
	$(call content_stamp,$(FRAMED_TOP_START).odb $(FRAMED_TOP)/edits.tcl $(TOP_SDC) $(FRAMED_PART_VIEWS)/subarray_corr_slow.lib \
	    $(FRAMED_PART_VIEWS)/subarray_corr_fast.lib $(FLOW_COMMON) flow/common/framed_eco.tcl flow/compass_acq/framed.tcl,)

$(FRAMED_TOP)/11_framed.odb: $(FRAMED_TOP)/framed.sha
	@mkdir -p $(FRAMED_TOP)/reports
	FLOW_OUT=$(FRAMED_TOP) FRAMED_START=$(FRAMED_TOP_START).odb FRAMED_EDITS=$(FRAMED_TOP)/edits.tcl SDC=$(TOP_SDC) \
	PART_LIB_SLOW=$(FRAMED_PART_VIEWS)/subarray_corr_slow.lib PART_LIB_FAST=$(FRAMED_PART_VIEWS)/subarray_corr_fast.lib \
	$(PNR_RUN) flow/compass_acq/framed.tcl > $(FRAMED_TOP)/framed.log 2>&1 || { tail -20 $(FRAMED_TOP)/framed.log; exit 1; }
	@grep -E '^FRAMED ' $(FRAMED_TOP)/framed.log

# The top's GDS holds the framed partition's GDS in every instance.
$(FRAMED_TOP)/11_framed.gds: $(FRAMED_TOP)/11_framed.odb $(FRAMED_PART)/6_framed.gds $(TOP_FLOW)/gds.py
	$(TOP_GDS_PYTHON) $(TOP_FLOW)/gds.py $(FRAMED_TOP)/11_framed.def $@ $(TOP_DESIGN) $(FRAMED_PART_VIEWS)/subarray_corr.lef \
	    $(FRAMED_PART)/6_framed.gds > $(FRAMED_TOP)/gds.log 2>&1 || { tail -20 $(FRAMED_TOP)/gds.log; exit 1; }
	@grep '^GDS' $(FRAMED_TOP)/gds.log

framed-top: $(FRAMED_TOP)/11_framed.odb
framed-top-gds: $(FRAMED_TOP)/11_framed.gds

framed: framed-part-gds framed-part-views framed-top-gds framed-synth

# OWN CHECKS OF RELEASE 1.2
# The same checks as for the released 1.0 and 1.1 layouts, on the framed layouts
# and the framed sign-off runs. Results go to their own folder.
FRAMED_CHECKS_OUT   ?= build/checks_framed
FRAMED_PART_SIGNOFF ?= build/signoff/subarray_corr_framed_full
FRAMED_TOP_SIGNOFF  ?= build/signoff/compass_acq_framed_full
FRAMED_CHECK_VARS = CHECKS_OUT=$(FRAMED_CHECKS_OUT) CHECK_PART_DIR=$(FRAMED_PART) CHECK_PART_NETLIST=$(FRAMED_PART)/6_framed.v \
    CHECK_PART_DB=$(FRAMED_PART)/6_framed.odb CHECK_TOP_DB=$(FRAMED_TOP)/11_framed.odb \
    CHECK_PART_SIGNOFF=$(FRAMED_PART_SIGNOFF) CHECK_TOP_SIGNOFF=$(FRAMED_TOP_SIGNOFF)

.PHONY: framed-own-checks framed-check-final framed-check-sram-hold framed-check-current framed-check-reset-x \
        framed-check-taps framed-check-slits framed-check-phasor

framed-check-final: $(FRAMED_PART)/6_framed.odb
	CHECK_DESIGN=$(FRAMED_PART)/6_framed.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(FRAMED_PART)/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(FRAMED_PART)/check_final.log; exit $$status

framed-check-sram-hold:
	CHECK_DESIGN=$(FRAMED_PART)/6_framed.odb CHECK_SPEF=$(FRAMED_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	CHECK_MARGIN=$(PART_SRAM_HOLD) $(PNR_RUN) scripts/check_sram_hold.tcl > $(FRAMED_PART)/check_sram_hold.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(FRAMED_PART)/check_sram_hold.log; exit $$status

framed-check-current:
	CHECK_DESIGN=$(FRAMED_PART)/6_framed.def CHECK_CURRENTS=$(FRAMED_PART_SIGNOFF)/ir \
	$(PNR_RUN) scripts/check_current_density.tcl > $(FRAMED_PART)/check_current.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(FRAMED_PART)/check_current.log; exit $$status

framed-check-reset-x: $(FRAMED)/src.done
	scripts/reset_x.sh $(FRAMED_CHECKS_OUT)/reset_x $(CURDIR)/$(FRAMED_SRC)/rtl

framed-check-taps: $(FRAMED_TOP)/11_framed.odb
	$(MAKE) --no-print-directory top-check-taps TAPS_DEF=$(FRAMED_TOP)/11_framed.def

framed-check-slits: $(FRAMED_TOP)/11_framed.gds
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(FRAMED_TOP)/11_framed.gds $(TOP_DESIGN)

framed-check-phasor: $(FRAMED_TOP)/11_framed.odb
	python3 scripts/check_phasor_depth.py $(FRAMED_TOP)/11_framed.v 2 $(TOP_CHECK_LIBS)

FRAMED_SHARED_CHECKS = check-scan-partition check-scan-top check-mbist-netlist check-flat-timing check-clock-budget check-ir-em
FRAMED_OWN_CHECKS = framed-check-final framed-check-sram-hold framed-check-current framed-check-reset-x \
                    framed-check-taps framed-check-slits framed-check-phasor check-tracking

framed-own-checks:
	@failed=""; \
	for check in $(FRAMED_SHARED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FRAMED_CHECK_VARS) CHECK_CLOCK_AFTER= || failed="$$failed $$check"; \
	done; \
	for check in $(FRAMED_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FRAMED-OWN-CHECKS FAIL$$failed"; exit 1; fi; echo "FRAMED-OWN-CHECKS PASS"

# MUTANT PROOFS
# Port equivalence of the partition's control mutants that sign-off leaves alive
# in the patched copy, then a mutant that the bench catches, which must end in a
# counterexample.
MUTANT_PROOFS ?= diff_product_123 psum_engine_81
MUTANT_CAUGHT  = psum_engine_252
MUTANT_OUT     = $(FRAMED_CHECKS_OUT)/mutants

.PHONY: prove-mutants
prove-mutants: $(FRAMED)/src.done
	@failed=""; \
	for mutant in $(MUTANT_PROOFS); do \
	  scripts/prove_mutant.sh $$mutant $(MUTANT_OUT)/$$mutant $(FRAMED_SRC)/rtl || failed="$$failed $$mutant"; \
	done; \
	PROVE_MODE=bmc PROVE_DEPTH=24 scripts/prove_mutant.sh $(MUTANT_CAUGHT) $(MUTANT_OUT)/$(MUTANT_CAUGHT) $(FRAMED_SRC)/rtl; \
	[ $$? = 2 ] || failed="$$failed $(MUTANT_CAUGHT)"; \
	if [ -n "$$failed" ]; then echo "MUTANT-PROOFS FAIL$$failed"; exit 1; fi; echo "MUTANT-PROOFS PASS"

# PICTURE
# The framed top without the grid's wires, for the run records.
runs/compass_acq_framed.png: $(FRAMED_TOP)/11_framed.odb $(TOP_FLOW)/picture.tcl
	PART_LEF=$(FRAMED_PART_VIEWS)/subarray_corr.lef PICTURE_DEF=$(FRAMED_TOP)/11_framed.def PICTURE_PNG=$(FRAMED_TOP)/route.png \
	$(IMAGE_RUN) $(TOP_FLOW)/picture.tcl > $(FRAMED_TOP)/picture.log 2>&1 || { tail -20 $(FRAMED_TOP)/picture.log; exit 1; }
	convert $(FRAMED_TOP)/route.png -resize 1000x -colors 16 -strip $@
