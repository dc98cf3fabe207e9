#!/bin/bash
# Usage: scripts/beam_order.sh [--no-assert] [--bad-expectation] OUT_DIR SRC_TREE [CLK_NS]
# --no-assert drops the RTL's assertions and --bad-expectation changes one expected
# detection. Both are for diagnostic runs, and a run with either never passes.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
begin=$SECONDS

fail() {
    echo "BEAM-ORDER FAIL $*"
    exit 1
}

assertions=1
bad=""
while [ $# -gt 0 ]; do
    case $1 in
        --no-assert) assertions=0; shift ;;
        --bad-expectation) bad=--bad-expectation; shift ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
[ $# -ge 2 ] || fail "usage: scripts/beam_order.sh [--no-assert] [--bad-expectation] OUT_DIR SRC_TREE [CLK_NS]"
out=$1
src=$(cd "$2" 2> /dev/null && pwd) || fail "no source tree $2"
period=${3:-}
seeds=${BEAM_ORDER_SEEDS:-1 2 3}
variants=${BEAM_ORDER_VARIANTS:-4:2 4:23 4:2:distinct 4:4 2:4}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
[ -f "$src/model/compass_model.py" ] || fail "no model in $src/model"
helpers="$src/tb/rp_master.sv $src/tb/jtag_driver.sv $src/tb/dm_sink.sv"

# CLK PERIOD
# As for the other directed benches: the design file beside the tree, else the tree's own.
if [ -z "$period" ]; then
    design=$(dirname "$src")/design.json
    [ -f "$design" ] || design=$src/design.json
    period=$(python3 -c '
import json, sys
print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])
' "$design") || fail "no clk period in $design"
    echo "beam_order: clk period $period ns from $design"
else
    echo "beam_order: clk period $period ns from the command line"
fi

# DESIGN FILES AT N_LANES 2 AND 4
# The tree builds its partitions at N_LANES 2. The copy at 4 changes the top's
# PART_LANES, which the capture takes, and the partition's own default, which the
# four subarray_corr instances take. The bench's OVERRUN check fails when the
# partitions still drop samples at 2 cycles.
design_files() {
    python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{name} is not under rtl/")
    print(sys.argv[2] + "/" + name[4:])
' "$src" "$1"
}
grep -Eq "localparam +int +PART_LANES *= *2;" "$src/rtl/compass_acq.sv" \
    || fail "$src/rtl/compass_acq.sv does not set PART_LANES = 2"
grep -Eq "parameter +int +N_LANES *= *2" "$src/rtl/subarray_corr.sv" \
    || fail "$src/rtl/subarray_corr.sv does not default to N_LANES = 2"
files2=$(design_files "$src/rtl") || fail "$src/design.json could not be read"
[ -n "$files2" ] || fail "$src/design.json lists no RTL"

rm -rf "$out/rtl4"
mkdir -p "$out/rtl4"
cp "$src"/rtl/*.sv "$out/rtl4/" || fail "cannot copy $src/rtl"
sed -i -E "s/(localparam +int +PART_LANES *= *)2;/\14;/" "$out/rtl4/compass_acq.sv"
grep -Eq "localparam +int +PART_LANES *= *4;" "$out/rtl4/compass_acq.sv" \
    || fail "PART_LANES = 4 not set in $out/rtl4/compass_acq.sv"
sed -i -E "s/(parameter +int +N_LANES *= *)[0-9]+/\14/" "$out/rtl4/subarray_corr.sv"
grep -Eq "parameter +int +N_LANES *= *4" "$out/rtl4/subarray_corr.sv" \
    || fail "N_LANES = 4 not set in $out/rtl4/subarray_corr.sv"
files4=$(design_files "$out/rtl4") || fail "$src/design.json could not be read"
echo "beam_order: RTL at N_LANES 4 in $out/rtl4"
if [ $assertions = 0 ]; then
    echo "beam_order: assertions dropped, a diagnostic run"
fi

# CASES
# A variant is N_LANES:spacing, with spacing 23 for 2 or 3 cycles at random, and
# :distinct when no sample may have the beam of the one before. The model writes
# three cases at a time before the simulations start.
runs=()
for seed in $seeds; do
    for variant in $variants; do
        runs+=("$seed:$variant")
    done
done

run_name() {
    IFS=: read -r seed lanes spacing order <<< "$1"
    name=lanes${lanes}_spacing${spacing/23/2or3}${order:+_$order}
    run=$name.seed$seed
}

for spec in "${runs[@]}"; do
    run_name "$spec"
    rm -rf "$out/$run"
    mkdir -p "$out/$run"
    python3 "$root/scripts/beam_order_cases.py" "$src/model" "$out/$run/case" --seed "$seed" --spacing "$spacing" \
        --lanes "$lanes" ${order:+--$order} $bad > "$out/$run/case.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        sleep 1
    done
done
wait
echo "beam_order: ${#runs[@]} cases written in $((SECONDS - begin)) s"

# RUNS
# A run passes only with exit status 0, its own pass line, no error line and no
# failed assertion.
failed=()
for spec in "${runs[@]}"; do
    run_name "$spec"
    start=$SECONDS
    if ! grep -q "^case expected" "$out/$run/case.log" || grep -q "FAIL" "$out/$run/case.log"; then
        tail -5 "$out/$run/case.log"
        echo "beam_order: $run FAILED, no case, see $out/$run/case.log"
        failed+=("$run")
        continue
    fi
    files=$files2
    [ "$lanes" = 4 ] && files=$files4
    printf '%s\n' +seed=$seed +period_ns=$period +case=$out/$run/case +variant=$name \
        +observed=$out/$run/observed.txt > "$out/$run/plusargs.f"
    SIM_TOP=beam_order_tb SIM_FILES="$(echo $files) $helpers $root/tb/directed/beam_order_tb.sv" SIM_CELLS=1 \
    SIM_ASSERT=$assertions SIM_PLUSARGS="$out/$run/plusargs.f" SIM_TIMEOUT=${BEAM_ORDER_TIMEOUT:-600} \
        "$root/tools/sim.sh" > "$out/$run/sim.log" 2>&1
    status=$?
    asserts=$("$root/tools/sim_asserts.sh" "$out/$run/sim.log")
    grep -E "^case (same|expected)" "$out/$run/case.log"
    grep -E "^(beam_order|ERROR [0-9]|SIM FAIL|DIRECTED)|: error:" "$out/$run/sim.log" \
        | awk '{ text = $0; sub(/^ERROR [0-9.]+ ns: /, "", text); if (seen[text]++ == 0) print }' | head -40
    echo "$run: $asserts"
    if [ $status = 0 ] && [ "$asserts" = "assertions failed 0" ] \
        && grep -qx "DIRECTED PASS beam_order seed $seed, $name" "$out/$run/sim.log" \
        && ! grep -qE '^(ERROR|SIM FAIL|DIRECTED FAIL)' "$out/$run/sim.log"; then
        echo "beam_order: $run passed in $((SECONDS - start)) s"
    else
        echo "beam_order: $run FAILED (status $status) in $((SECONDS - start)) s, see $out/$run/sim.log"
        failed+=("$run")
    fi
done
count=${#runs[@]}

note=""
[ $assertions = 0 ] && note="$note, assertions dropped"
[ -n "$bad" ] && note="$note, one expectation changed"
[ ${#failed[@]} = 0 ] || fail "${#failed[@]} of $count runs on $src$note: ${failed[*]} ($((SECONDS - begin)) s)"
[ -z "$note" ] || fail "$count runs passed on $src$note, which a diagnostic run never counts as a pass ($((SECONDS - begin)) s)"
echo "BEAM-ORDER PASS $count runs on $src, clk $period ns ($((SECONDS - begin)) s)"
