#!/bin/bash
# Usage: scripts/flat_timing.sh OUT_DIR PART_NETLIST PART_PARASITICS TOP_NETLIST TOP_PARASITICS
# A PARASITICS argument is either a sign-off parasitics folder, with one SPEF per
# corner, or a layout database, from which the wires are estimated. PNR_RUN is the
# layout tool's command line. FLAT_SDC names the top's constraints (a speed grade's
# copy, for example), and FLAT_PERIOD the clk period in ns that func must then time.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
part_netlist=$2
part_parasitics=$3
top_netlist=$4
top_parasitics=$5
corners="slow fast"
declare -A spef_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

fail() {
    echo "FLAT-TIMING FAIL $*"
    exit 1
}

[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN does not name the layout tool"
sdc=${FLAT_SDC:-$root/constraints/compass_acq.sdc}
[ -f "$sdc" ] || fail "no constraints $sdc"
mkdir -p "$out" || fail "cannot make $out"
for file in "$part_netlist" "$top_netlist"; do
    [ -f "$file" ] || fail "no netlist $file"
done

# PARASITICS
# An estimate does not depend on the corner, so one file serves both.
parasitics() {
    local level=$1 source=$2 corner=$3
    if [ -d "$source" ]; then
        spef=$source/${spef_name[$corner]}.spef
        kind="extracted by sign-off"
        [ -f "$spef" ] || fail "no $spef"
    elif [ -f "$source" ]; then
        spef=$out/${level}_estimate.spef
        kind="estimated from $source"
        if [ ! -f "$spef" ] || [ "$source" -nt "$spef" ]; then
            ESTIMATE_DB=$source ESTIMATE_SPEF=$spef env $PNR_RUN "$root/scripts/estimate_parasitics.tcl" \
                > "$out/${level}_estimate.log" 2>&1 || fail "estimate for the $level failed, see $out/${level}_estimate.log"
            [ -s "$spef" ] || fail "the estimate wrote no $spef"
        fi
        grep -h '^ESTIMATE' "$out/${level}_estimate.log"
    else
        fail "no parasitics at $source"
    fi
}

# ONE SESSION PER CORNER
failures=0
for corner in $corners; do
    parasitics partition "$part_parasitics" $corner
    part_spef=$spef
    part_kind=$kind
    parasitics top "$top_parasitics" $corner
    top_spef=$spef
    top_kind=$kind
    echo "$corner: partition parasitics $part_kind ($part_spef)"
    echo "$corner: top parasitics $top_kind ($top_spef)"

    log=$out/$corner.log
    FLAT_CORNER=$corner FLAT_REPORTS=$out/$corner FLAT_SDC=$sdc \
    FLAT_PART_NETLIST=$part_netlist FLAT_PART_SPEF=$part_spef FLAT_PART_SPEF_KIND="$part_kind" \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_TOP_SPEF_KIND="$top_kind" \
    timeout 1800 env $PNR_RUN "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep -E '^(FLAT|CLOCK) ' "$log"
    [ $status = 0 ] || fail "the $corner session ended with status $status, see $log"
    if [ -n "${FLAT_PERIOD:-}" ]; then
        timed=$(sed -nE "s/^FLAT $corner func clk_period (\S+)$/\1/p" "$log")
        awk -v timed="$timed" -v wanted="$FLAT_PERIOD" 'BEGIN { exit !(timed != "" && timed - wanted < 1e-4 && wanted - timed < 1e-4) }' \
            || fail "func timed clk at '${timed:-no period}' ns at $corner, not $FLAT_PERIOD ns"
    fi

    # Twelve slacks per corner: two modes, three path sets, setup and hold.
    lines=$(grep -cE "^FLAT $corner (func|shift) (all|into_partitions|out_of_partitions) (setup|hold) " "$log")
    [ "$lines" = 12 ] || fail "$lines of 12 slacks reported at $corner, see $log"
    while read -r _ _ mode paths side slack _; do
        if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            fail "unparsed slack '$slack' for $paths $side in $mode at $corner"
        fi
        if awk -v value="$slack" 'BEGIN { exit !(value < 0) }'; then
            echo "violated: $corner $mode $paths $side $slack ns"
            failures=$((failures + 1))
        fi
    done < <(grep -E "^FLAT $corner (func|shift) (all|into_partitions|out_of_partitions) (setup|hold) " "$log")
done

[ $failures = 0 ] || fail "$failures negative worst slacks (reports in $out/<corner>)"
echo "FLAT-TIMING PASS setup and hold met at the slow and fast corners in func${FLAT_PERIOD:+ (clk $FLAT_PERIOD ns)} and shift, across the partition boundary too"
