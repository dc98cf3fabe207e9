#!/bin/bash
# Usage: scripts/loop_step_faults.sh OUT_DIR SRC_TREE [CLK_NS]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
begin=$SECONDS

fail() {
    echo "LOOP-STEP-FAULTS FAIL $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/loop_step_faults.sh OUT_DIR SRC_TREE [CLK_NS]"
out=$1
src=$(cd "$2" 2> /dev/null && pwd) || fail "no source tree $2"
period=${3:-}
seeds=${DIRECTED_SEEDS:-1 2 3}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# CLK PERIOD
# As in scripts/directed_tests.sh, the design file beside the tree comes first.
if [ -z "$period" ]; then
    design=$(dirname "$src")/design.json
    [ -f "$design" ] || design=$src/design.json
    period=$(python3 -c '
import json, sys
print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])
' "$design") || fail "no clk period in $design"
fi

# FAULTS
# Each is one line of a copy of the tree's RTL. The line must occur exactly once
# before the edit and its replacement exactly once after it.
names=(tick_ahead deferred_reset)
files=(rtl/nco.sv rtl/track_loop.sv)
lines=("assign tick_ahead = (tick_count == 8'd254);" "deferred <= 1'b0;")
faulty=("assign tick_ahead = (tick_count != 8'd254);" "deferred <= 1'b1;")

escape() {
    printf '%s' "$1" | sed 's/[][\.*^$/&]/\\&/g'
}

missed=()
for i in "${!names[@]}"; do
    name=${names[$i]}
    copy=$out/$name/src
    rm -rf "$out/$name"
    mkdir -p "$copy" || fail "cannot make $copy"
    cp -r "$src/rtl" "$src/tb" "$src/design.json" "$copy/" || fail "cannot copy $src"
    target=$copy/${files[$i]}
    [ "$(grep -cF "${lines[$i]}" "$target")" = 1 ] || fail "$name: '${lines[$i]}' is not once in ${files[$i]}"
    sed -i "s/$(escape "${lines[$i]}")/$(escape "${faulty[$i]}")/" "$target"
    [ "$(grep -cF "${faulty[$i]}" "$target")" = 1 ] && ! grep -qF "${lines[$i]}" "$target" \
        || fail "$name: the edit of ${files[$i]} did not take"
    echo "loop_step_faults: $name: ${files[$i]}: ${faulty[$i]}"

    DIRECTED_BENCHES=loop_step "$root/scripts/directed_tests.sh" "$out/$name/runs" "$copy" "$period" \
        > "$out/$name/runs.log" 2>&1
    for seed in $seeds; do
        log=$out/$name/runs/loop_step.seed$seed.log
        [ -f "$log" ] || fail "$name: no log for seed $seed"
        errors=$(grep -c '^ERROR' "$log")
        if grep -qx "DIRECTED FAIL loop_step seed $seed ([0-9]* errors)" "$log" && [ "$errors" -gt 0 ]; then
            echo "loop_step_faults: $name seed $seed failed with $errors error lines, the first:"
            grep '^ERROR' "$log" | head -3
        else
            echo "loop_step_faults: $name seed $seed was not caught, see $log"
            missed+=("$name.seed$seed")
        fi
    done
done

[ ${#missed[@]} = 0 ] || fail "${#missed[@]} runs passed on a fault: ${missed[*]} ($((SECONDS - begin)) s)"
echo "LOOP-STEP-FAULTS PASS every seed failed on both faults in $src, clk $period ns ($((SECONDS - begin)) s)"
