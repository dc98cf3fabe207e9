#!/bin/bash
# Every check of a landing, with a summary line per step.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status
begin=$SECONDS

# Steps run in four groups side by side, each group in order, so a line is printed
# as its step ends. Each result is written to a file, since the groups are
# subshells, and the summary reads them all.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local text
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.status"
        text="PASS  $name ($((SECONDS - start)) s)"
    else
        echo fail > "$out/$name.status"
        text="FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:
$(tail -15 "$out/$name.log" | sed 's/^/      /')"
    fi
    printf '%s\n' "$text"
}

# FUNCTION OF THE TOP: design, bench, coverage and mutants
# The longest step, so it starts first and keeps eight jobs.
top_group() {
    step signoff-top signoff run signoff/compass_acq.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top" -j 8
}

# PARTITION THROUGH GLOBAL PLACEMENT, THEN THE TOP
# Placement, the floorplan and scan check, equivalence of the placed netlist
# with the RTL, and the early sign-off of the constraints on the placed DEF.
# The top's synthesis reads the partition's placed views, so it follows.
flow_group() {
    step partition-flow make ci-partition
    step top-flow make ci-top
}

# MODEL, GENERATED FILES AND THE TRACKING RUN
# The tracking run is the top bench's doppler run, too long for the sign-off
# bench (checks.mk, TRACKING RUN).
model_group() {
    step model python3 model/test_model.py
    step phasor-rom python3 model/gen_phasor_rom.py --check
    step partition-cases python3 tests/gen_partition_cases.py --check
    step top-cases python3 tests/gen_top_cases.py --check
    step clock-budget python3 scripts/test_clock_budget.py
    step tap-check-cases make test-check-taps CHECKS_OUT="$out"
    step tracking make check-tracking TRACKING_OUT="$out/tracking"
}

# FUNCTION OF THE PARTITION, THEN N_LANES 1 TO 4
# Four jobs, because the top's function check runs beside it with eight.
partition_group() {
    step signoff-partition signoff run signoff/subarray_corr.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_partition" -j 4
    step lanes env LANES_OUT="$root/$out/lanes" scripts/lanes.sh
}

top_group &
flow_group &
model_group &
partition_group &
wait

steps="signoff-top partition-flow top-flow model phasor-rom partition-cases top-cases clock-budget tap-check-cases tracking
       signoff-partition lanes"
failed=()
for name in $steps; do
    [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ] || failed+=("$name")
done

echo
if [ ${#failed[@]} -eq 0 ]; then
    echo "CI PASS ($((SECONDS - begin)) s)"
    exit 0
fi
echo "CI FAIL ($((SECONDS - begin)) s): ${failed[*]}"
exit 1
