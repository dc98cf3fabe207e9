# The project's own checks, beside sign-off. Each prints one PASS or FAIL line
# and stops make on a failure. The netlists are the latest of each level by
# default, and can be given on the command line, for example
# make check-scan-shift CHECK_TOP_NETLIST=build/flow_top/6_final.v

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

.PHONY: own-checks check-scan-shift check-scan-partition check-scan-top check-reset-x check-mbist-netlist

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

# ALL
own-checks: check-scan-shift check-reset-x check-mbist-netlist
