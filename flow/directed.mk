# DIRECTED BENCHES OF THE TOP
# The benches of tb/directed on one release's sources, each with three seeds:
# rst_n released while clk is stopped (register port and memory-test request),
# and the noise floor on weak noise. A tree under build/ is built first, and any
# other tree must be there already. The clk period is DIRECTED_CLK_NS, or else
# that of the release's design file beside the tree.
DIRECTED_SRC     ?= build/g160/src
DIRECTED_OUT     ?= build/checks/directed
DIRECTED_CLK_NS  ?=
DIRECTED_SOURCES ?= $(if $(filter build/%/src,$(DIRECTED_SRC)),$(dir $(DIRECTED_SRC))src.done)

.PHONY: check-directed

check-directed: $(DIRECTED_SOURCES)
	scripts/directed_tests.sh $(DIRECTED_OUT) $(DIRECTED_SRC) $(DIRECTED_CLK_NS)
