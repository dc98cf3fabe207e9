#!/bin/bash
# Usage: scripts/directed_tests.sh OUT_DIR SRC_TREE [CLK_NS]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
begin=$SECONDS

fail() {
    echo "DIRECTED FAIL $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/directed_tests.sh OUT_DIR SRC_TREE [CLK_NS]"
out=$1
src=$(cd "$2" 2> /dev/null && pwd) || fail "no source tree $2"
period=${3:-}
seeds=${DIRECTED_SEEDS:-1 2 3}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# DESIGN FILES
files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$src") || fail "$src/design.json could not be read"
[ -n "$files" ] || fail "$src/design.json lists no RTL"
helpers="$src/tb/rp_master.sv $src/tb/jtag_driver.sv $src/tb/dm_sink.sv"

# CLK PERIOD
# A release's source target writes its design file beside the tree, with the
# grade's period. The tree's own design.json keeps the period of the release it
# was copied from, so it is read only when there is no such file.
if [ -z "$period" ]; then
    design=$(dirname "$src")/design.json
    [ -f "$design" ] || design=$src/design.json
    period=$(python3 -c '
import json, sys
print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])
' "$design") || fail "no clk period in $design"
    echo "directed: clk period $period ns from $design"
else
    echo "directed: clk period $period ns from the command line"
fi

# RUNS
# Every bench runs once per seed, and DIRECTED_BENCHES can name a subset. A run
# passes only with exit status 0, its own pass line and no error line.
failed=()
count=0
for bench in ${DIRECTED_BENCHES:-clk_stop_reset noise_floor floor_rise loop_step}; do
    for seed in $seeds; do
        run=$bench.seed$seed
        count=$((count + 1))
        printf '%s\n' +seed=$seed +period_ns=$period > "$out/$run.f"
        start=$SECONDS
        SIM_TOP=${bench}_tb SIM_FILES="$(echo $files) $helpers $root/tb/directed/${bench}_tb.sv" SIM_CELLS=1 \
        SIM_PLUSARGS="$out/$run.f" SIM_TIMEOUT=${DIRECTED_TIMEOUT:-600} "$root/tools/sim.sh" > "$out/$run.log" 2>&1
        status=$?
        grep -E "^($bench:|noise |seeded on |preamble |rp trial|mbist trial|reference run|write trial|early trial|run [ABC]:|step bound:|hit phases:|big steps:|ERROR|SIM FAIL|DIRECTED)|: error:" "$out/$run.log" \
            | head -150
        if [ $status = 0 ] && grep -qx "DIRECTED PASS $bench seed $seed" "$out/$run.log" \
            && ! grep -qE '^(ERROR|SIM FAIL|DIRECTED FAIL)' "$out/$run.log"; then
            echo "directed: $run passed in $((SECONDS - start)) s"
        else
            echo "directed: $run FAILED (status $status) in $((SECONDS - start)) s, see $out/$run.log"
            failed+=("$run")
        fi
    done
done

[ ${#failed[@]} = 0 ] || fail "${#failed[@]} of $count runs on $src: ${failed[*]} ($((SECONDS - begin)) s)"
echo "DIRECTED PASS $count runs on $src, clk $period ns ($((SECONDS - begin)) s)"
