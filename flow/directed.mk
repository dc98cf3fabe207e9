# DIRECTED BENCHES OF THE TOP
# The benches of tb/directed on one release's sources, each with three seeds:
# rst_n released while clk is stopped (register port and memory-test request),
# the noise floor on weak noise, the floor's rise from silence or weak noise to
# noise of -300 to 299, and the loop's steps against the tick and the report
# divider from reset (loop_step); then check-noisy-tracking and check-beam-order
# below.
# A tree under build/ is built first, and any other tree must be there already.
# The clk period is DIRECTED_CLK_NS, or else that of the release's design file
# beside the tree.
DIRECTED_SRC     ?= build/g160/src
DIRECTED_OUT     ?= build/checks/directed
DIRECTED_CLK_NS  ?=
DIRECTED_SOURCES ?= $(if $(filter build/%/src,$(DIRECTED_SRC)),$(dir $(DIRECTED_SRC))src.done)

.PHONY: check-directed

check-directed: $(DIRECTED_SOURCES)
	scripts/directed_tests.sh $(DIRECTED_OUT) $(DIRECTED_SRC) $(DIRECTED_CLK_NS)
	$(MAKE) --no-print-directory check-noisy-tracking
	$(MAKE) --no-print-directory check-beam-order

# FRAMED TRACKING WITH WEAK NOISE
# The top bench's framed_tracking run on a copy of its case whose beams of noise
# alone carry -128 to 127 and -64 to 63 a component instead of -1,024 to 1,023
# (scripts/noisy_cases.py): the framed tracking requirement with the other beams
# carrying weak noise, which drained the floor before the mend. It runs with
# check-directed, on the design file beside the tree.
NOISY_SHIFTS ?= 4 5
NOISY_DESIGN ?= $(dir $(DIRECTED_SRC))design.json

.PHONY: check-noisy-tracking

check-noisy-tracking: $(DIRECTED_SOURCES)
	@status=0; \
	for shift in $(NOISY_SHIFTS); do \
	  rm -rf $(DIRECTED_OUT)/noisy_$$shift; \
	  python3 scripts/noisy_cases.py $(DIRECTED_SRC)/tests/cases/compass_acq $(DIRECTED_OUT)/noisy_$$shift/cases $$shift || { status=1; continue; }; \
	  $(MAKE) --no-print-directory check-tracking TRACKING_DESIGN=$(NOISY_DESIGN) TRACKING_SOURCES= \
	    TRACKING_RUNS=framed_tracking TRACKING_CASES=$(DIRECTED_OUT)/noisy_$$shift/cases TRACKING_OUT=$(DIRECTED_OUT)/noisy_$$shift || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "NOISY-TRACKING PASS shifts $(NOISY_SHIFTS)"; else echo "NOISY-TRACKING FAIL"; fi; exit $$status

# BEAM ORDER AT N_LANES 4
# The beam_order bench on a copy of the tree's RTL with the partitions at N_LANES 4
# (scripts/beam_order.sh), three seeds: a random beam tag for every sample, 2 cycles
# apart or 2 or 3 at random, judged against the tree's reference model, with three
# controls that keep every beam's samples at least 4 cycles apart (2 cycles with no
# beam twice in a row, and 4 cycles at N_LANES 4 and 2). It runs with
# check-directed, last.
BEAM_ORDER_OUT ?= $(DIRECTED_OUT)/beam_order

.PHONY: check-beam-order

check-beam-order: $(DIRECTED_SOURCES)
	scripts/beam_order.sh $(BEAM_ORDER_OUT) $(DIRECTED_SRC) $(DIRECTED_CLK_NS)
