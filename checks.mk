# The project's own checks, beside sign-off. Each prints one PASS or FAIL line
# and stops make on a failure. The netlists are the latest of each level by
# default, and can be given on the command line, for example
# make check-scan-shift CHECK_TOP_NETLIST=build/flow_top/9_final.v

CHECKS_OUT ?= build/checks
CHECK_PART_DIR ?= build/flow_part
CHECK_TOP_DIR ?= build/flow_top

# NETLISTS
# The latest stage of each level. The top's flow writes no netlist beside its
# stages, so one is written here from its latest database.
CHECK_TOP_DB ?= $(lastword $(sort $(wildcard $(CHECK_TOP_DIR)/[0-9]_*.odb)))
CHECK_PART_NETLIST ?= $(lastword $(sort $(filter-out %_function.v,$(wildcard $(CHECK_PART_DIR)/[0-9]_*.v))))
CHECK_TOP_NETLIST ?= $(CHECKS_OUT)/netlist/compass_acq.v

$(CHECKS_OUT)/netlist/compass_acq.v: $(CHECK_TOP_DB) scripts/write_netlist.tcl
	@test -n "$(CHECK_TOP_DB)" || { echo "no database of the top in $(CHECK_TOP_DIR)"; exit 1; }
	@mkdir -p $(@D)
	NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
	    || { tail -5 $(@D)/write.log; exit 1; }

.PHONY: own-checks check-scan-shift check-scan-partition check-scan-top check-reset-x check-mbist-netlist \
        check-flat-timing check-clock-budget check-ir-em

# SCAN SHIFT
check-scan-partition:
	scripts/scan_shift.sh $(CHECKS_OUT)/scan_partition $(CHECK_PART_NETLIST)

check-scan-top: $(CHECK_TOP_NETLIST)
	scripts/scan_shift.sh $(CHECKS_OUT)/scan_top $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

check-scan-shift: check-scan-partition check-scan-top

# UNKNOWN CONTROL OUTPUTS AFTER RESET
check-reset-x:
	scripts/reset_x.sh $(CHECKS_OUT)/reset_x

# MEMORY TEST OF THE NETLISTS
# A clean run, then one run for each planted fault (SRAM:VALUE, in the order of
# MBIST_STATUS), which must fail that SRAM alone.
CHECK_MBIST_FAULTS ?= 7:1 12:0

check-mbist-netlist: $(CHECK_TOP_NETLIST)
	scripts/mbist_netlist.sh $(CHECKS_OUT)/mbist $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_MBIST_FAULTS)

# SIGN-OFF RUNS
# Parasitics and supply currents come from each level's sign-off run. Until a
# run has extracted its parasitics, its level is timed with wires estimated
# from its latest database, and the output says so.
CHECK_PART_SIGNOFF ?= build/signoff/subarray_corr_full
CHECK_TOP_SIGNOFF ?= build/signoff/compass_acq_full
CHECK_PART_DB ?= $(lastword $(sort $(wildcard $(CHECK_PART_DIR)/[0-9]_*.odb)))
CHECK_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

part_extracted = $(wildcard $(CHECK_PART_SIGNOFF)/parasitics/*.spef)
top_extracted = $(wildcard $(CHECK_TOP_SIGNOFF)/parasitics/*.spef)
CHECK_PART_PARASITICS ?= $(if $(part_extracted),$(CHECK_PART_SIGNOFF)/parasitics,$(CHECK_PART_DB))
CHECK_TOP_PARASITICS ?= $(if $(top_extracted),$(CHECK_TOP_SIGNOFF)/parasitics,$(CHECK_TOP_DB))
CHECK_PART_TIMED ?= $(if $(part_extracted),$(CHECK_PART_SIGNOFF)/layout/final.v,$(CHECK_PART_NETLIST))
CHECK_TOP_TIMED ?= $(if $(top_extracted),$(CHECK_TOP_SIGNOFF)/layout/final.v,$(CHECK_TOP_NETLIST))

# FLAT TIMING AND CLOCK TREE
# One session per corner times both modes and measures the clock arrivals, which
# the clock check holds to the insertion budgets.
check-flat-timing: $(CHECK_TOP_NETLIST)
	PNR_RUN="$(PNR_RUN)" scripts/flat_timing.sh $(CHECKS_OUT)/flat \
	    $(CHECK_PART_TIMED) $(CHECK_PART_PARASITICS) $(CHECK_TOP_TIMED) $(CHECK_TOP_PARASITICS)

# The clock check reads the logs of the flat timing session, which own-checks
# has just run, so it does not run it again.
CHECK_CLOCK_AFTER ?= check-flat-timing

check-clock-budget: $(CHECK_CLOCK_AFTER)
	python3 scripts/clock_budget.py $(CHECKS_OUT)/flat/slow.log $(CHECKS_OUT)/flat/fast.log

# COMBINED IR DROP AND CURRENT DENSITY
$(CHECKS_OUT)/power/%_shapes.csv: FORCE
	@mkdir -p $(@D)
	SHAPES_DB=$(if $(filter top,$*),$(CHECK_TOP_DB),$(CHECK_PART_DB)) SHAPES_CSV=$@ \
	$(PNR_RUN) scripts/pg_shapes.tcl > $(@D)/$*_shapes.log 2>&1 || { tail -5 $(@D)/$*_shapes.log; exit 1; }

check-ir-em: $(CHECKS_OUT)/power/partition_shapes.csv $(CHECKS_OUT)/power/top_shapes.csv
	python3 scripts/ir_em.py --tech-lef $(CHECK_TECH_LEF) \
	    --partition-ir $(CHECK_PART_SIGNOFF)/ir --partition-shapes $(CHECKS_OUT)/power/partition_shapes.csv \
	    --top-ir $(CHECK_TOP_SIGNOFF)/ir --top-shapes $(CHECKS_OUT)/power/top_shapes.csv

# The peak-workload table is written from the check's output and both runs even
# when the check fails, so that it shows the miss, and the target then fails too.
# It needs the runs' names: make ir-em-table IR_EM_PART_RUN=... IR_EM_TOP_RUN=...
# The handed-off top is the tap ECO: give its run with CHECK_TOP_SIGNOFF, CHECK_TOP_DB
# and IR_EM_TOP_CONFIG=signoff/compass_acq_taps.toml. Release 1.3's table is
# make lp-ir-em-table.
IR_EM_PART_CONFIG ?= signoff/subarray_corr.toml
IR_EM_TOP_CONFIG ?= signoff/compass_acq.toml
ir-em-table: $(CHECKS_OUT)/power/partition_shapes.csv $(CHECKS_OUT)/power/top_shapes.csv
	python3 scripts/ir_em.py --tech-lef $(CHECK_TECH_LEF) \
	    --partition-ir $(CHECK_PART_SIGNOFF)/ir --partition-shapes $(CHECKS_OUT)/power/partition_shapes.csv \
	    --top-ir $(CHECK_TOP_SIGNOFF)/ir --top-shapes $(CHECKS_OUT)/power/top_shapes.csv > $(CHECKS_OUT)/power/ir_em.txt; \
	status=$$?; tail -1 $(CHECKS_OUT)/power/ir_em.txt; \
	python3 scripts/ir_em_table.py --check $(CHECKS_OUT)/power/ir_em.txt \
	    --partition-signoff $(CHECK_PART_SIGNOFF) --partition-run "$(IR_EM_PART_RUN)" --partition-config $(IR_EM_PART_CONFIG) \
	    --top-signoff $(CHECK_TOP_SIGNOFF) --top-run "$(IR_EM_TOP_RUN)" --top-config $(IR_EM_TOP_CONFIG) \
	    --output doc/ir_em.rst && exit $$status

.PHONY: ir-em-table

# SUPPLY TAPS
# A straight TopMetal2 strap from beyond the outline must land on each of the top's
# VDD and VSS taps without meeting another net. The log stays beside the DEF. An ECO
# layout is checked with make top-check-taps TAPS_DEF=build/flow_taps/10_taps.def,
# and a LEF abstract can be added with TAPS_LEF.
TAPS_DEF ?= build/flow_top/9_final.def
TAPS_LEF ?=
TAPS_LOG = $(dir $(TAPS_DEF))check_taps.log

top-check-taps:
	python3 scripts/check_supply_taps.py $(TAPS_DEF) $(if $(TAPS_LEF),--lef $(TAPS_LEF)) > $(TAPS_LOG) 2>&1 \
	    || { grep -E '^(ERROR|[A-Z]+ (north|south) .*FAIL)' $(TAPS_LOG); tail -1 $(TAPS_LOG); exit 1; }
	@tail -1 $(TAPS_LOG)

# The synthetic cases must each give their expected result.
test-check-taps:
	tests/cases/supply_taps/run_cases.sh $(CHECKS_OUT)/supply_taps

.PHONY: top-check-taps test-check-taps

# PORT TRACE CASES
# Synthetic records that the port-trace comparison must pass or fail as listed.
test-port-trace:
	tests/port_trace/run_cases.sh $(CHECKS_OUT)/port_trace_cases

.PHONY: test-port-trace

# TRACKING RUNS
# The top bench's doppler and framed_tracking runs check the two tracking
# requirements (back to back, and framed) on the released RTL, the sources of
# release 1.2 or 1.3 under build/. Each takes 2 to 2.5 million cycles, more than
# the 40 s that sign-off allows all the runs of a bench, which coverage and mutants
# repeat, so they run here, in CI and in make signoff. A run passes when its last
# line is BENCH PASS.
TRACKING_OUT ?= $(CHECKS_OUT)/tracking
TRACKING_DESIGN ?= build/framed/design.json
TRACKING_RUNS ?= doppler framed_tracking
TRACKING_CASES ?= $(patsubst %/design.json,%/src,$(filter build/%,$(TRACKING_DESIGN)))$(if $(filter build/%,$(TRACKING_DESIGN)),/)tests/cases/compass_acq
tracking_read = $(shell python3 -c 'import json, sys; design = json.load(open("$(TRACKING_DESIGN)")); print($(1))' 2>/dev/null)

# RATES AT ANOTHER CLOCK
# With TRACKING_CLK_MHZ set, each run also gives its ramp and its window's mean rate
# in Hz/s at that clk, a beam-sample every 16 cycles. The bench works the ramp out in
# turns per clk cycle from its case's Hz figures at a fixed 140 MHz, so at another
# clk the same ramp is another one in Hz/s, by the square of the clock ratio, as is
# the rate LSB (clk^2 / 2^56 Hz/s).
TRACKING_CLK_MHZ ?=

define TRACKING_RATES
import re, sys
run, params, log, mhz = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
words = [line.split("//")[0].strip() for line in open(params)]
words = [int(word, 16) for word in words if word]
signed = lambda word: word - (1 << 32) if word & (1 << 31) else word
start_hz, ramp_hz, ramp_lsb, tolerance = words[6], signed(words[7]), signed(words[10]), words[11]
text = open(log).read()
mean = re.findall(rf"^{run}: \d+ LOOP records in the window, mean rate (-?[\d.]+) LSB \((-?[\d.]+) Hz/s\)", text, re.M)
if len(mean) != 1:
    sys.exit(f"TRACKING FAIL {run}: no single window mean rate in {log}")
ratio = mhz / 140.0
lsb = (mhz * 1e6) ** 2 / 2 ** 56
msps = mhz / 16
print(f"{run}: ramp at {mhz:g} MHz ({msps:g} Msps): {start_hz * ratio:.1f} Hz {ramp_hz * ratio ** 2:+.1f} Hz/s x t, "
      f"{ramp_hz / (140e6 ** 2 / 2 ** 56):.1f} LSB of {lsb:.4f} Hz/s")
print(f"{run}: window mean rate at {msps:g} Msps {float(mean[0][0]) * lsb:.1f} Hz/s ({mean[0][1]} Hz/s at 8.75 Msps, "
      f"{mean[0][0]} LSB), bench limit {ramp_lsb * lsb:.1f} +-{tolerance * lsb:.1f} Hz/s ({ramp_lsb} +-{tolerance} LSB)")
endef
export TRACKING_RATES

# The sources are built first unless TRACKING_SOURCES is set empty, in which case
# they must be there already.
TRACKING_SOURCES ?= $(if $(filter build/%,$(TRACKING_DESIGN)),$(dir $(TRACKING_DESIGN))src.done)

check-tracking: $(TRACKING_SOURCES)
	@test -s $(TRACKING_DESIGN) || { echo "TRACKING FAIL $(TRACKING_DESIGN) missing"; exit 1; }
	@mkdir -p $(TRACKING_OUT)
	@status=0; \
	top="$(call tracking_read,design["bench"]["top"])"; \
	files="$(call tracking_read," ".join(design["files"] + design["bench"]["files"]))"; \
	period="$(call tracking_read,design["clocks"][0]["period_ns"])"; \
	test -n "$$top" -a -n "$$files" -a -n "$$period" || { echo "TRACKING FAIL $(TRACKING_DESIGN) not read"; exit 1; }; \
	for run in $(TRACKING_RUNS); do \
	  printf '%s\n' +test=$$run +cases=$(TRACKING_CASES) +period_ns=$$period > $(TRACKING_OUT)/$$run.f; \
	  SIM_TOP=$$top SIM_FILES="$$files" SIM_CELLS=1 SIM_PLUSARGS=$(TRACKING_OUT)/$$run.f SIM_TIMEOUT=900 \
	  tools/sim.sh > $(TRACKING_OUT)/$$run.log 2>&1; \
	  code=$$?; grep -E "^($$run|ERROR|SIM)" $(TRACKING_OUT)/$$run.log; \
	  if [ $$code = 0 ] && [ "$$(tail -1 $(TRACKING_OUT)/$$run.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TRACKING_OUT)/$$run.log; \
	  then echo "TRACKING PASS $$run"; else echo "TRACKING FAIL $$run (status $$code), see $(TRACKING_OUT)/$$run.log"; status=1; fi; \
	  if [ -n "$(TRACKING_CLK_MHZ)" ]; then \
	    python3 -c "$$TRACKING_RATES" $$run $(TRACKING_CASES)/$$run/params.hex $(TRACKING_OUT)/$$run.log $(TRACKING_CLK_MHZ) \
	      || { echo "TRACKING FAIL $$run: rates at $(TRACKING_CLK_MHZ) MHz not worked out"; status=1; }; \
	  fi; \
	done; exit $$status

.PHONY: check-tracking

# ALL
# Every check runs, and the target fails if any of them failed. The floorplan,
# SRAM hold, current density, phasor depth and slit checks are the flow's own
# targets, run here on the same layouts. The taps-check targets hold the tap ECO's
# layout to the taps, the drop and density limits and the slit rule.
OWN_CHECKS = check-scan-partition check-scan-top check-reset-x check-mbist-netlist \
             check-flat-timing check-clock-budget check-ir-em \
             check-floorplan check-final check-sram-hold check-current \
             top-check-floorplan top-check-phasor top-check-slits check-tracking \
             taps-check-taps taps-check-ir-em taps-check-slits

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_CLOCK_AFTER= || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "OWN-CHECKS FAIL$$failed"; exit 1; fi; echo "OWN-CHECKS PASS"
