# RELEASE 1.4 AGAINST RELEASE 1.3
# Both releases side by side in one simulation per case, on stimulus of their own
# (tests/area_compare), with every output of the level compared at each rising edge
# of each clock. The partition runs ten cases and the top five. The mutant target
# changes one line of a copy of the 1.4 derotator, which must fail exactly the cases
# that send a sample one cycle after an accepted one into a restart, while the
# unchanged copy passes.
AREA_COMPARE_OUT  ?= $(AREA)/compare
AREA_COMPARE_SEED ?= 1
AREA_COMPARE_MUTANT ?= derotator_priority
AREA_COMPARE_CAUGHT ?= restart_samples memory_test top_restarts

.PHONY: area-check-compare area-check-compare-mutant

area-check-compare: $(LP)/src.done $(AREA)/src.done
	scripts/compare_releases.sh --out $(AREA_COMPARE_OUT) --seed $(AREA_COMPARE_SEED)

area-check-compare-mutant: $(LP)/src.done $(AREA)/src.done
	scripts/compare_releases.sh --out $(AREA_COMPARE_OUT) --seed $(AREA_COMPARE_SEED)
	scripts/compare_releases.sh --out $(AREA_COMPARE_OUT) --seed $(AREA_COMPARE_SEED) \
	    --mutant $(AREA_COMPARE_MUTANT) --expect "$(AREA_COMPARE_CAUGHT)"
