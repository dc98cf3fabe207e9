# OWN CHECKS OF RELEASE 1.5
# Release 1.4's own checks on the grade's layouts, sign-off runs and RTL, judged at
# the grade's clk period, with every result under one folder. No target here names
# a layout or a source build as a prerequisite, so that a check never starts a
# layout stage or rebuilds the sources of a release, and a missing input fails the
# check that needs it. Other layouts are checked by naming their folders, such as
# make g160-own-checks G160_CHECK_PART=build/g160/a1_part G160_PART_SIGNOFF=build/signoff/g160_a1_part
G160_CHECKS_OUT   ?= $(G160)/checks
G160_OWN_OUT      ?= $(G160)/own
G160_CHECK_PART   ?= $(G160_PART)
G160_CHECK_TOP    ?= $(G160_TOP)
G160_CHECK_TAPS   ?= $(G160_TAPS)
G160_PART_SIGNOFF ?= build/signoff/subarray_corr_g160_full
G160_TOP_SIGNOFF  ?= build/signoff/compass_acq_g160_full
G160_CLK_MHZ      := $(shell awk 'BEGIN { print 1000 / $(G160_PERIOD) }')
G160_CHECK_VARS = CHECKS_OUT=$(G160_CHECKS_OUT) CHECK_PART_DIR=$(G160_CHECK_PART) \
    CHECK_PART_NETLIST=$(G160_CHECK_PART)/6_final.v CHECK_PART_DB=$(G160_CHECK_PART)/6_final.odb \
    CHECK_TOP_DB=$(G160_CHECK_TAPS)/10_taps.odb CHECK_PART_SIGNOFF=$(G160_PART_SIGNOFF) \
    CHECK_TOP_SIGNOFF=$(G160_TOP_SIGNOFF)

# g160_inputs: name of the check, files it reads
g160_inputs = @for file in $(2); do test -s $$file || { echo "$(1) FAIL missing $$file"; exit 1; }; done; \
              mkdir -p $(G160_CHECKS_OUT)

# g160_sources: name of the check, releases whose sources it reads
g160_sources = @for release in $(or $(2),$(G160)); do test -f $$release/src.done \
                   || { echo "$(1) FAIL the sources in $$release are not built"; exit 1; }; done

.PHONY: g160-check-scan-partition g160-check-scan-top g160-check-mbist-netlist g160-check-flat-timing \
        g160-check-clock-budget g160-check-clock-budget-test g160-check-ir-em g160-check-grade-run-test \
        g160-check-current g160-check-final g160-check-sram-hold g160-check-reset-x g160-check-taps g160-check-slits \
        g160-check-phasor g160-check-floorplan g160-check-pin-order g160-check-tracking g160-check-grade-design \
        g160-check-grade-design-test g160-check-ports g160-check-ports-test g160-check-port-offsets-test \
        g160-check-compare g160-check-compare-mutant g160-own-checks

# SCAN AND MEMORY TEST OF THE NETLISTS
g160-check-scan-partition:
	$(call g160_inputs,SCAN-SHIFT,$(G160_CHECK_PART)/6_final.v)
	$(MAKE) --no-print-directory check-scan-partition $(G160_CHECK_VARS)

g160-check-scan-top:
	$(call g160_inputs,SCAN-SHIFT,$(G160_CHECK_PART)/6_final.v $(G160_CHECK_TAPS)/10_taps.odb)
	$(MAKE) --no-print-directory check-scan-top $(G160_CHECK_VARS)

g160-check-mbist-netlist:
	$(call g160_inputs,MBIST-NETLIST,$(G160_CHECK_PART)/6_final.v $(G160_CHECK_TAPS)/10_taps.odb)
	$(MAKE) --no-print-directory check-mbist-netlist $(G160_CHECK_VARS)

# FLAT TIMING AND CLOCK TREE
# Both levels in one session per corner with the grade's constraints of the top,
# whose func mode must time clk at the grade's period. The wires are those that
# both sign-off runs extracted. A trial before the runs may take wires estimated
# from the databases with G160_FLAT_WIRES=estimate. The logs of an earlier run are
# removed first, so that the clock check never reads them.
G160_FLAT_WIRES ?= signoff
g160_flat_spef = $(if $(filter estimate,$(G160_FLAT_WIRES)),,$(foreach run,$(G160_PART_SIGNOFF) $(G160_TOP_SIGNOFF), \
                     $(run)/parasitics/slow_1p08V_125C.spef $(run)/parasitics/fast_1p32V_m40C.spef))

g160-check-flat-timing:
	@rm -f $(G160_CHECKS_OUT)/flat/slow.log $(G160_CHECKS_OUT)/flat/fast.log
	$(call g160_inputs,FLAT-TIMING,$(G160_TOP_SDC) $(G160_CHECK_PART)/6_final.v $(G160_CHECK_PART)/6_final.odb \
	    $(G160_CHECK_TAPS)/10_taps.odb $(g160_flat_spef))
	$(MAKE) --no-print-directory check-flat-timing $(G160_CHECK_VARS) FLAT_SDC=$(CURDIR)/$(G160_TOP_SDC) \
	    FLAT_PERIOD=$(G160_PERIOD)

G160_CLOCK_AFTER ?= g160-check-flat-timing

g160-check-clock-budget: $(G160_CLOCK_AFTER)
	python3 scripts/clock_budget.py --period $(G160_PERIOD) $(G160_CHECKS_OUT)/flat/slow.log $(G160_CHECKS_OUT)/flat/fast.log

g160-check-clock-budget-test:
	python3 scripts/test_clock_budget.py

# SUPPLY AT THE GRADE'S POWER
# A sign-off run counts only when it is the grade's: clk timed at its period, and
# the supply solved at the power of the run's own peak workload. The checks scale
# the currents by 1.25. The drop limit of 1.6% at that power is 2% at 1.25 times.
define G160_GRADE_RUN
import json, re, sys
run, period = sys.argv[1], float(sys.argv[2])
def fail(text):
    sys.exit(f"GRADE-RUN FAIL {run}: {text}")
try:
    figures = json.load(open(f"{run}/report.json"))["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"report.json not read ({error})")
clk, power = figures.get("period_clk_ns"), figures.get("power_mw")
if clk is None or abs(clk - period) > 1e-6:
    fail(f"clk timed at {clk} ns, not {period:g} ns")
if not power:
    fail("no power_mw in the report")
for net in ("VDD", "VSS"):
    try:
        found = re.findall(r"^Total power\s*:\s*(\S+)\s*W\s*$$", open(f"{run}/ir/{net}.log").read(), re.M)
    except OSError as error:
        fail(f"{net} supply not solved ({error.strerror})")
    if len(found) != 1:
        fail(f"no single total power in ir/{net}.log")
    if abs(float(found[0]) * 1e3 - power) > 0.01 * power:
        fail(f"{net} solved at {float(found[0]) * 1e3:.1f} mW, the run's peak workload is {power:.2f} mW")
print(f"GRADE-RUN {run}: clk {clk:g} ns, supply solved at the peak workload's {power:.2f} mW, "
      f"judged at 1.25 times ({1.25 * power:.1f} mW)")
endef
export G160_GRADE_RUN

g160-check-ir-em:
	$(call g160_inputs,IR-EM,$(G160_CHECK_PART)/6_final.odb $(G160_CHECK_TAPS)/10_taps.odb $(G160_PART_SIGNOFF)/ir \
	    $(G160_TOP_SIGNOFF)/ir)
	@python3 -c "$$G160_GRADE_RUN" $(G160_PART_SIGNOFF) $(G160_PERIOD)
	@python3 -c "$$G160_GRADE_RUN" $(G160_TOP_SIGNOFF) $(G160_PERIOD)
	$(MAKE) --no-print-directory check-ir-em $(G160_CHECK_VARS)

# Copies of the partition's run: as it is, with the report's power 10% higher, timed
# at release 1.4's period, and without the VSS solution. Only the first may pass.
G160_GRADE_RUN_TEST = $(G160_OWN_OUT)/checks/grade_run

define G160_GRADE_RUN_COPIES
import json, os, shutil, sys
source, folder = sys.argv[1:]
changes = {
    "exact": lambda figures: None,
    "power": lambda figures: figures.update(power_mw=1.1 * figures["power_mw"]),
    "period": lambda figures: figures.update(period_clk_ns=7.1428),
    "no_vss": lambda figures: None,
}
for name, change in changes.items():
    os.makedirs(f"{folder}/{name}/ir")
    report = json.load(open(f"{source}/report.json"))
    change(report["figures"])
    json.dump(report, open(f"{folder}/{name}/report.json", "w"))
    for net in ("VDD", "VSS") if name != "no_vss" else ("VDD",):
        shutil.copy(f"{source}/ir/{net}.log", f"{folder}/{name}/ir/{net}.log")
endef
export G160_GRADE_RUN_COPIES

g160-check-grade-run-test:
	$(call g160_inputs,GRADE-RUN-TEST,$(G160_PART_SIGNOFF)/report.json $(G160_PART_SIGNOFF)/ir/VDD.log \
	    $(G160_PART_SIGNOFF)/ir/VSS.log)
	@rm -rf $(G160_GRADE_RUN_TEST) && python3 -c "$$G160_GRADE_RUN_COPIES" $(G160_PART_SIGNOFF) $(G160_GRADE_RUN_TEST) \
	    || { echo "GRADE-RUN-TEST FAIL copies not written"; exit 1; }
	@misses=0; \
	for name in exact power period no_vss; do \
	  python3 -c "$$G160_GRADE_RUN" $(G160_GRADE_RUN_TEST)/$$name $(G160_PERIOD) > $(G160_GRADE_RUN_TEST)/$$name.log 2>&1; \
	  code=$$?; want=1; [ $$name = exact ] && want=0; \
	  if [ $$code = $$want ]; then echo "ok   $$name: $$(cat $(G160_GRADE_RUN_TEST)/$$name.log)"; \
	  else echo "MISS $$name: exit $$code, $$(cat $(G160_GRADE_RUN_TEST)/$$name.log)"; misses=$$((misses + 1)); fi; \
	done; \
	[ $$misses = 0 ] || { echo "GRADE-RUN-TEST FAIL $$misses of 4 copies"; exit 1; }; \
	echo "GRADE-RUN-TEST PASS the run as it is passes, and each of 3 changed copies fails"

g160-check-current:
	$(call g160_inputs,CHECK CURRENT DENSITY,$(G160_CHECK_PART)/6_final.def $(G160_PART_SIGNOFF)/ir)
	@python3 -c "$$G160_GRADE_RUN" $(G160_PART_SIGNOFF) $(G160_PERIOD)
	CHECK_DESIGN=$(G160_CHECK_PART)/6_final.def CHECK_CURRENTS=$(G160_PART_SIGNOFF)/ir \
	$(PNR_RUN) scripts/check_current_density.tcl > $(G160_CHECKS_OUT)/check_current.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(G160_CHECKS_OUT)/check_current.log; exit $$status

# PARTITION LAYOUT
# The SRAM hold check reads the committed constraints at 140 MHz. Its slacks are
# those of hold into the SRAMs at the same edge, which the period does not move.
g160-check-final:
	$(call g160_inputs,CHECK FLOORPLAN,$(G160_CHECK_PART)/6_final.odb)
	CHECK_DESIGN=$(G160_CHECK_PART)/6_final.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(G160_CHECKS_OUT)/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error)' $(G160_CHECKS_OUT)/check_final.log; exit $$status

g160-check-sram-hold:
	$(call g160_inputs,CHECK SRAM HOLD,$(G160_CHECK_PART)/6_final.odb $(G160_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef)
	CHECK_DESIGN=$(G160_CHECK_PART)/6_final.odb CHECK_SPEF=$(G160_PART_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	CHECK_MARGIN=$(PART_SRAM_HOLD) $(PNR_RUN) scripts/check_sram_hold.tcl > $(G160_CHECKS_OUT)/check_sram_hold.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|CHECK|Error|     )' $(G160_CHECKS_OUT)/check_sram_hold.log; exit $$status

# TOP LAYOUT
g160-check-taps:
	$(call g160_inputs,SUPPLY-TAPS,$(G160_CHECK_TAPS)/10_taps.def)
	python3 scripts/check_supply_taps.py $(G160_CHECK_TAPS)/10_taps.def > $(G160_CHECKS_OUT)/check_taps.log 2>&1 \
	    || { grep -E '^(ERROR|[A-Z]+ (north|south) .*FAIL)' $(G160_CHECKS_OUT)/check_taps.log; tail -1 $(G160_CHECKS_OUT)/check_taps.log; exit 1; }
	@tail -1 $(G160_CHECKS_OUT)/check_taps.log

g160-check-slits:
	$(call g160_inputs,SLITS,$(G160_CHECK_TAPS)/10_taps.gds)
	$(TOP_GDS_PYTHON) scripts/check_top_slits.py $(G160_CHECK_TAPS)/10_taps.gds $(TOP_DESIGN)

# Release 1.4 kept release 1.3's pin order (flow/compass_acq/pin_order.txt), and so
# must this release.
g160-check-pin-order:
	$(call g160_inputs,PIN-ORDER,$(G160_CHECK_TAPS)/10_taps.def flow/compass_acq/pin_order.txt)
	python3 scripts/pin_order.py $(G160_CHECK_TAPS)/10_taps.def --check flow/compass_acq/pin_order.txt

g160-check-phasor:
	$(call g160_inputs,PHASOR DEPTH,$(G160_CHECK_TOP)/9_final.v $(G160_CHECK_PART)/views/subarray_corr_slow.lib)
	python3 scripts/check_phasor_depth.py $(G160_CHECK_TOP)/9_final.v 2 \
	    $(subst $(TOP_PART_SLOW),$(G160_CHECK_PART)/views/subarray_corr_slow.lib,$(TOP_CHECK_LIBS))

g160-check-floorplan:
	$(call g160_inputs,FLOORPLAN,$(G160_CHECK_TOP)/5_place.def $(G160_CHECK_PART)/views/subarray_corr.lef)
	python3 scripts/check_top_floorplan.py $(G160_CHECK_TOP)/5_place.def $(G160_CHECK_PART)/views/subarray_corr.lef \
	    $(TOP_FLOW)/routing.tcl

# RTL
g160-check-reset-x:
	$(call g160_sources,X-RESET)
	scripts/reset_x.sh $(G160_CHECKS_OUT)/reset_x $(CURDIR)/$(G160_SRC)/rtl

# The tracking runs on the grade's design file, at 6.25 ns. The bench's ramp is
# fixed in clk cycles, so each run also gives its ramp and its mean rate in Hz/s at
# the grade's clock.
g160-check-tracking:
	$(call g160_sources,TRACKING)
	$(MAKE) --no-print-directory check-tracking TRACKING_DESIGN=$(G160)/design.json TRACKING_SOURCES= \
	    TRACKING_OUT=$(G160_CHECKS_OUT)/tracking TRACKING_CLK_MHZ=$(G160_CLK_MHZ)

# GRADE'S DESIGN FILES
# Each level's file against the base it was made from. The test makes bad copies,
# each with one more field changed, which the check must fail, while an exact copy
# passes.
g160-check-grade-design:
	$(call g160_inputs,GRADE-DESIGN,$(G160)/base_design.json $(G160)/design.json \
	    $(G160)/base_subarray_corr.json $(G160)/subarray_corr.json)
	@status=0; for level in design subarray_corr; do \
	  python3 scripts/grade_design.py --check $(G160)/base_$$level.json $(G160)/$$level.json || status=1; \
	done; exit $$status

# Each copy: level, name, change, what the check must say.
define G160_GRADE_COPIES
import json, sys
source, folder = sys.argv[1:]
copies = [
    ("design", "good", None, "GRADE-DESIGN PASS"),
    ("design", "rp_clk_period", lambda design: design["clocks"][1].update(period_ns=43.75), "at $$.clocks[1].period_ns"),
    ("design", "clk_target", lambda design: design["clocks"][0].update(target_ns=7.1428), "period 6.25 and target 7.1428 differ"),
    ("subarray_corr", "good", None, "GRADE-DESIGN PASS"),
    ("subarray_corr", "bench_run", lambda design: design["bench"]["plusargs"].pop(), "at $$.bench.plusargs"),
]
for level, name, change, expected in copies:
    design = json.load(open(f"{source}/{level}.json"))
    if change:
        change(design)
    json.dump(design, open(f"{folder}/{level}.{name}.json", "w"), indent=2)
    print(level, name, expected)
endef
export G160_GRADE_COPIES

G160_GRADE_TEST = $(G160_OWN_OUT)/checks/grade_design

g160-check-grade-design-test:
	$(call g160_inputs,GRADE-DESIGN-TEST,$(G160)/base_design.json $(G160)/design.json \
	    $(G160)/base_subarray_corr.json $(G160)/subarray_corr.json)
	@rm -rf $(G160_GRADE_TEST) && mkdir -p $(G160_GRADE_TEST)
	@python3 -c "$$G160_GRADE_COPIES" $(G160) $(G160_GRADE_TEST) > $(G160_GRADE_TEST)/copies.txt \
	    || { echo "GRADE-DESIGN-TEST FAIL copies not written"; exit 1; }
	@misses=0; total=0; \
	while read -r level name expected; do \
	  total=$$((total + 1)); \
	  python3 scripts/grade_design.py --check $(G160)/base_$$level.json $(G160_GRADE_TEST)/$$level.$$name.json \
	      > $(G160_GRADE_TEST)/$$level.$$name.log 2>&1; \
	  code=$$?; want=1; [ $$name = good ] && want=0; \
	  if [ $$code = $$want ] && grep -qF -- "$$expected" $(G160_GRADE_TEST)/$$level.$$name.log; then \
	    echo "ok   $$level $$name: $$(head -1 $(G160_GRADE_TEST)/$$level.$$name.log)"; \
	  else \
	    echo "MISS $$level $$name: exit $$code, $$(head -1 $(G160_GRADE_TEST)/$$level.$$name.log)"; misses=$$((misses + 1)); \
	  fi; \
	done < $(G160_GRADE_TEST)/copies.txt; \
	if [ $$misses != 0 ] || [ $$total != 5 ]; then echo "GRADE-DESIGN-TEST FAIL $$misses of $$total copies"; exit 1; fi; \
	echo "GRADE-DESIGN-TEST PASS the exact copies pass and each of 3 bad copies fails"

# PORTS AGAINST RELEASE 1.4
# Each level's bench runs on release 1.4's RTL and on this release's, with every
# port recorded at each rising edge of clk, and the records must be equal. Both
# sides run at the grade's period, because rp_clk and tp_tck keep their own periods
# in most runs and another clk would move the crossings by whole cycles. Release
# 1.4's side therefore takes the grade of its design files. A later change of the
# RTL may name ports that it delays (port:cycles, the cycles that release 1.5
# gives the port after release 1.4).
G160_PORT_OFFSETS ?=
G160_R14 = $(G160_OWN_OUT)/r14

g160_r14_designs = @mkdir -p $(G160_R14) && for level in design subarray_corr; do \
    python3 scripts/grade_design.py --period $(G160_PERIOD) $(AREA)/$$level.json $(G160_R14)/$$level.json > /dev/null \
    && python3 scripts/grade_design.py --check $(AREA)/$$level.json $(G160_R14)/$$level.json \
    || { echo "PORT-TRACE FAIL release 1.4's design files not graded"; exit 1; }; done

g160-check-ports:
	$(call g160_sources,PORT-TRACE,$(AREA) $(G160))
	$(call g160_inputs,PORT-TRACE,$(AREA)/design.json $(AREA)/subarray_corr.json $(G160)/design.json \
	    $(G160)/subarray_corr.json)
	$(g160_r14_designs)
	@status=0; \
	PORT_TRACE_OFFSETS="$(G160_PORT_OFFSETS)" scripts/port_trace.sh $(G160_CHECKS_OUT)/ports/subarray_corr \
	    $(G160_R14)/subarray_corr.json $(G160)/subarray_corr.json || status=1; \
	PORT_TRACE_OFFSETS="$(G160_PORT_OFFSETS)" scripts/port_trace.sh $(G160_CHECKS_OUT)/ports/compass_acq \
	    $(G160_R14)/design.json $(G160)/design.json || status=1; \
	exit $$status

# The overrun run of the partition's bench on a copy of its cases, once as copied
# and once with the input data of one dropped sample changed on release 1.5's side.
# The bench cannot see a dropped sample's data, so only the record of the ports
# tells the two apart, and the comparison must fail there.
G160_PORTS_TEST = $(G160_OWN_OUT)/checks/ports_test

define G160_CASES_COPY
import json, sys
source, cases, target = sys.argv[1:]
design = json.load(open(source))
old = [word for entry in design["bench"]["plusargs"] for word in entry.split() if word.startswith("+cases=")]
if len(set(old)) != 1:
    sys.exit(f"PORTS-TEST FAIL {source}: no single +cases folder")
design["bench"]["plusargs"] = [entry.replace(old[0], f"+cases={cases}") for entry in design["bench"]["plusargs"]]
json.dump(design, open(target, "w"), indent=2)
endef
export G160_CASES_COPY

g160-check-ports-test:
	$(call g160_sources,PORTS-TEST,$(AREA) $(G160))
	$(call g160_inputs,PORTS-TEST,$(AREA)/subarray_corr.json $(G160)/subarray_corr.json \
	    $(G160_SRC)/tests/cases/subarray_corr/overrun/stimulus.hex)
	$(g160_r14_designs)
	@rm -rf $(G160_PORTS_TEST) && mkdir -p $(G160_PORTS_TEST)
	@for side in good bad; do \
	  cp -r $(G160_SRC)/tests/cases/subarray_corr $(G160_PORTS_TEST)/$$side \
	  && python3 -c "$$G160_CASES_COPY" $(G160)/subarray_corr.json $(CURDIR)/$(G160_PORTS_TEST)/$$side \
	      $(G160_PORTS_TEST)/$$side.json || exit 1; \
	done
	@awk 'BEGIN { FS = OFS = "_" } !done && /^1_[13579bdf]_/ { $$5 = substr($$5, 1, 5) (substr($$5, 6, 1) == "0" ? "1" : "0"); done = 1 } \
	    { print }' $(G160_PORTS_TEST)/good/overrun/stimulus.hex > $(G160_PORTS_TEST)/bad/overrun/stimulus.hex
	@changed=$$(diff $(G160_PORTS_TEST)/good/overrun/stimulus.hex $(G160_PORTS_TEST)/bad/overrun/stimulus.hex | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "PORTS-TEST FAIL $$changed lines changed in the bad copy, 1 expected"; exit 1; }; \
	diff $(G160_PORTS_TEST)/good/overrun/stimulus.hex $(G160_PORTS_TEST)/bad/overrun/stimulus.hex | sed -n 's/^[<>]/    &/p'
	@status=0; \
	scripts/port_trace.sh $(G160_PORTS_TEST)/good_run $(G160_R14)/subarray_corr.json $(G160_PORTS_TEST)/good.json overrun \
	    > $(G160_PORTS_TEST)/good.log 2>&1; code=$$?; tail -1 $(G160_PORTS_TEST)/good.log; \
	[ $$code = 0 ] || { echo "PORTS-TEST FAIL the exact copy of the cases does not pass"; status=1; }; \
	scripts/port_trace.sh $(G160_PORTS_TEST)/bad_run $(G160_R14)/subarray_corr.json $(G160_PORTS_TEST)/bad.json overrun \
	    > $(G160_PORTS_TEST)/bad.log 2>&1; code=$$?; grep -E '^overrun: first difference' $(G160_PORTS_TEST)/bad.log; \
	tail -1 $(G160_PORTS_TEST)/bad.log; \
	if [ $$code != 1 ] || [ "$$(grep -c '^overrun: first difference' $(G160_PORTS_TEST)/bad.log)" != 1 ] \
	    || ! grep -qE '^overrun: first difference at cycle [0-9]+ \(.*\), [^ ]+ in_iq: A ' $(G160_PORTS_TEST)/bad.log \
	    || grep -q 'did not end in BENCH PASS' $(G160_PORTS_TEST)/bad.log; then \
	  echo "PORTS-TEST FAIL the changed case is not told apart by its ports' record, see $(G160_PORTS_TEST)/bad.log"; status=1; \
	fi; \
	[ $$status = 0 ] && echo "PORTS-TEST PASS the exact copy passes, and the changed case fails on in_iq, the one port that differs"; exit $$status

# Synthetic records with corr_iq two cycles later in B: the comparison must pass
# with that offset alone.
G160_OFFSETS_TEST = $(G160_OWN_OUT)/checks/port_offsets_test

g160-check-port-offsets-test:
	@rm -rf $(G160_OFFSETS_TEST) && mkdir -p $(G160_OFFSETS_TEST)/a $(G160_OFFSETS_TEST)/b
	@printf '%s\n' clk rst_n in_valid corr_iq > $(G160_OFFSETS_TEST)/ports.txt
	@printf '%s\n' "cycle time_ns clk rst_n in_valid corr_iq" "1 4.125 1 0 0 00000001" "2 10.375 1 1 1 00000002" \
	    "3 16.625 1 1 0 00000003" "4 22.875 1 1 0 00000004" "5 29.125 1 1 0 00000005" > $(G160_OFFSETS_TEST)/a/dut.trace
	@printf '%s\n' "cycle time_ns clk rst_n in_valid corr_iq" "1 4.125 1 0 0 0000000f" "2 10.375 1 1 1 0000000f" \
	    "3 16.625 1 1 0 00000001" "4 22.875 1 1 0 00000002" "5 29.125 1 1 0 00000003" > $(G160_OFFSETS_TEST)/b/dut.trace
	@printf '%s\n' 1 "0 corr_iq:2" "1 corr_iq:1" "1 corr_iq:-2" "1 in_valid:2" "1 corr_data:2" "1 corr_iq:two" \
	    > $(G160_OFFSETS_TEST)/cases.txt
	@misses=0; \
	while read -r want offsets; do \
	  python3 scripts/port_trace.py compare offsets $(G160_OFFSETS_TEST)/a $(G160_OFFSETS_TEST)/b \
	      --ports $(G160_OFFSETS_TEST)/ports.txt $${offsets:+--offsets $$offsets} > $(G160_OFFSETS_TEST)/run.log 2>&1; \
	  code=$$?; \
	  if [ $$code = $$want ]; then echo "ok   offsets '$$offsets': $$(head -1 $(G160_OFFSETS_TEST)/run.log)"; \
	  else echo "MISS offsets '$$offsets': exit $$code, $$(head -1 $(G160_OFFSETS_TEST)/run.log)"; misses=$$((misses + 1)); fi; \
	done < $(G160_OFFSETS_TEST)/cases.txt; \
	[ $$misses = 0 ] || { echo "PORT-OFFSETS-TEST FAIL $$misses of 7 cases"; exit 1; }; \
	echo "PORT-OFFSETS-TEST PASS corr_iq:2 alone makes the delayed record equal"

# RELEASE 1.4 AGAINST RELEASE 1.5
# Both releases side by side on the stimulus of tests/area_compare, clk at the
# grade's period. The derotator mutant must fail the cases that send a sample one
# cycle after an accepted one into a restart.
G160_COMPARE_OUT    ?= $(G160_CHECKS_OUT)/compare
G160_COMPARE_SEED   ?= 1
G160_COMPARE_MUTANT ?= derotator_priority
G160_COMPARE_CAUGHT ?= restart_samples memory_test top_restarts
G160_COMPARE_ARGS = --out $(G160_COMPARE_OUT) --seed $(G160_COMPARE_SEED) --old $(AREA) --old-release 1.4 \
                    --new $(G160) --new-release 1.5 --period $(G160_PERIOD)

g160-check-compare:
	$(call g160_sources,COMPARE,$(AREA) $(G160))
	scripts/compare_releases.sh $(G160_COMPARE_ARGS)

g160-check-compare-mutant:
	$(call g160_sources,COMPARE,$(AREA) $(G160))
	scripts/compare_releases.sh $(G160_COMPARE_ARGS)
	scripts/compare_releases.sh $(G160_COMPARE_ARGS) --mutant $(G160_COMPARE_MUTANT) --expect "$(G160_COMPARE_CAUGHT)"

# ALL
# Every check runs, each within G160_CHECK_TIMEOUT seconds, and the target fails
# if any of them failed or did not finish.
G160_CHECK_TIMEOUT ?= 5400
G160_OWN_CHECKS = g160-check-grade-design g160-check-grade-design-test \
                  g160-check-scan-partition g160-check-scan-top g160-check-mbist-netlist \
                  g160-check-flat-timing g160-check-clock-budget g160-check-clock-budget-test g160-check-ir-em \
                  g160-check-grade-run-test \
                  g160-check-final g160-check-sram-hold g160-check-current g160-check-reset-x \
                  g160-check-taps g160-check-slits g160-check-phasor g160-check-floorplan g160-check-pin-order \
                  g160-check-tracking g160-check-ports g160-check-ports-test g160-check-port-offsets-test \
                  g160-check-compare g160-check-compare-mutant

g160-own-checks:
	@failed=""; \
	for check in $(G160_OWN_CHECKS); do \
	  echo "== $$check"; \
	  timeout $(G160_CHECK_TIMEOUT) $(MAKE) --no-print-directory $$check G160_CLOCK_AFTER=; code=$$?; \
	  [ $$code = 124 ] && echo "$$check FAIL timed out after $(G160_CHECK_TIMEOUT) s"; \
	  [ $$code = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "G160-OWN-CHECKS FAIL$$failed"; exit 1; fi; echo "G160-OWN-CHECKS PASS"
