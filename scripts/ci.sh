#!/bin/bash
# Every check of a landing, in order, with a summary line per step.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/ci
mkdir -p "$out"
failed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/      /'
        failed+=("$name")
    fi
}

# MODEL AND GENERATED FILES
step model python3 model/test_model.py
step phasor-rom python3 model/gen_phasor_rom.py --check
step partition-cases python3 tests/gen_partition_cases.py --check
step top-cases python3 tests/gen_top_cases.py --check
step clock-budget python3 scripts/test_clock_budget.py

# FUNCTION: design, bench, coverage and mutants at both levels, the partition first
step signoff-partition signoff run signoff/subarray_corr.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_partition" -j 8
step signoff-top signoff run signoff/compass_acq.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_top" -j 8

# N_LANES 1 TO 4
step lanes env LANES_OUT="$root/$out/lanes" scripts/lanes.sh

# PARTITION THROUGH GLOBAL PLACEMENT
# Placement, the floorplan and scan check, equivalence of the placed netlist
# with the RTL, and the early sign-off of the constraints on the placed DEF.
step partition-flow make ci-partition

# TOP: synthesis against the partition's placed views, and early sign-off
step top-flow make ci-top

echo
if [ ${#failed[@]} -eq 0 ]; then
    echo "CI PASS"
    exit 0
fi
echo "CI FAIL: ${failed[*]}"
exit 1
