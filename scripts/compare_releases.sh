#!/bin/bash
# Usage: compare_releases.sh [--out DIR] [--level part|top|all] [--seed N] [--cases "NAME..."]
#                            [--mutant NAME --expect "NAME..."] [--period NS]
#                            [--old DIR --old-release X.Y] [--new DIR --new-release X.Y]
# A release's DIR holds its sources (src.done, src/rtl) and its design.json. The
# default compares release 1.3 (build/lp) with release 1.4 (build/area).
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/area/compare
level=all
seed=1
cases=""
mutant=""
expect=""
period=""
old_dir=build/lp
old_release=1.3
new_dir=build/area
new_release=1.4
while [ $# -gt 0 ]; do
    case $1 in
        --out)         out=$2; shift 2 ;;
        --level)       level=$2; shift 2 ;;
        --seed)        seed=$2; shift 2 ;;
        --cases)       cases=$2; shift 2 ;;
        --mutant)      mutant=$2; shift 2 ;;
        --expect)      expect=$2; shift 2 ;;
        --period)      period=$2; shift 2 ;;
        --old)         old_dir=$2; shift 2 ;;
        --old-release) old_release=$2; shift 2 ;;
        --new)         new_dir=$2; shift 2 ;;
        --new-release) new_release=$2; shift 2 ;;
        *) echo "COMPARE FAIL unknown option $1"; exit 2 ;;
    esac
done

stop() {
    echo "COMPARE FAIL $*"
    exit 1
}

case $level in part|top|all) ;; *) stop "no level $level" ;; esac
[ -z "$expect" ] || [ -n "$mutant" ] || stop "--expect needs --mutant"
[[ $period =~ ^([0-9]+(\.[0-9]*)?)?$ ]] || stop "period '$period' is not a number of ns"
for release in "$old_release" "$new_release"; do
    [[ $release =~ ^[0-9]+\.[0-9]+$ ]] || stop "release '$release' is not X.Y"
done
old_tag=r${old_release/./}
new_tag=r${new_release/./}
[ "$old_tag" != "$new_tag" ] || stop "both releases are $old_release"
for done_file in "$old_dir/src.done" "$new_dir/src.done" "$old_dir/design.json" "$new_dir/design.json"; do
    test -f "$done_file" || stop "$done_file missing, build that release's sources first"
done
mkdir -p "$out"

# RENAMED COPIES
# Both releases use one set of module names, so each copy takes a prefix.
python3 scripts/compare_rename.py "$old_dir/design.json" ${old_tag}_ "$out/$old_tag" > "$out/rename.log" \
    || stop "$(tail -1 "$out/rename.log")"
new=$out/$new_tag
if [ -n "$mutant" ]; then
    new=$out/mutant_$mutant
    rm -rf "$new"
    mkdir -p "$new"
    cp -r "$new_dir/src/rtl" "$new/rtl"
    # Each mutant is one small edit that must match its text exactly.
    python3 - "$new/rtl" "$mutant" <<'PY' || stop "mutant $mutant not applied"
import sys
folder, name = sys.argv[1:]
mutants = {
    # The earlier sample's second step keeps the multiplier when a new sample
    # arrives in the next cycle, which happens only after a restart.
    "derotator_priority": ("derotator.sv", "= in_valid ?", "= (in_valid & ~second) ?", 4),
    # The tap history also takes d[n] of a beam-sample that a flush dropped.
    "tap_shift_flush": ("psum_engine.sv", "(slot[0] == 3'(SLOTS - 1)) & ~flush;", "(slot[0] == 3'(SLOTS - 1));", 1),
}
if name not in mutants:
    sys.exit(f"no mutant {name}, only {' '.join(mutants)}")
file, old, replacement, count = mutants[name]
path = f"{folder}/{file}"
text = open(path).read()
if text.count(old) != count:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times, not {count}")
open(path, "w").write(text.replace(old, replacement))
print(f"MUTANT {name}: {count} edits in {file}")
PY
    python3 scripts/compare_rename.py "$new_dir/design.json" ${new_tag}_ "$new/$new_tag" --source "$new/rtl" \
        >> "$out/rename.log" || stop "$(tail -1 "$out/rename.log")"
    new=$new/$new_tag
else
    python3 scripts/compare_rename.py "$new_dir/design.json" ${new_tag}_ "$new" >> "$out/rename.log" \
        || stop "$(tail -1 "$out/rename.log")"
fi
old_files=$(tr '\n' ' ' < "$out/$old_tag/files.txt")
new_files=$(tr '\n' ' ' < "$new/files.txt")
part_files() {
    for file in $1; do
        case $(basename "$file") in
            clock_gate.sv|sram_2p_256x32.sv|derotator.sv|lag_line.sv|diff_product.sv|tap_history.sv|segment_lane.sv|\
            psum_engine.sv|coeff_store.sv|warmup_ctrl.sv|mbist_engine.sv|subarray_corr.sv) printf '%s ' "$file" ;;
        esac
    done
}

# OUTPUT PORTS
# The harness must compare exactly the outputs that each release's RTL declares.
mkdir -p "$out/ports"
read_files='import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
old_rtl=$(python3 -c "$read_files" "$old_dir/design.json") || stop "$old_dir/design.json not read"
new_rtl=$(python3 -c "$read_files" "$new_dir/design.json") || stop "$new_dir/design.json not read"
for module in subarray_corr compass_acq; do
    python3 scripts/port_trace.py ports --outputs $module $old_rtl > "$out/ports/$module.txt" || stop "ports of $module not read"
    python3 scripts/port_trace.py ports --outputs $module $new_rtl > "$out/ports/$module.new.txt" || stop "ports of $module not read"
    cmp -s "$out/ports/$module.txt" "$out/ports/$module.new.txt" || stop "outputs of $module differ between the releases"
done

check_ports() {
    local log=$1 module=$2
    diff <(grep -m1 '^COMPARE PORTS' "$log" | cut -d' ' -f3- | tr ' ' '\n' | sort) <(sort "$out/ports/$module.txt") > /dev/null
}

# CASES
if [ -n "$cases" ]; then
    part_cases=""
    top_cases=""
    for name in $cases; do
        case $name in top_*) top_cases="$top_cases $name" ;; *) part_cases="$part_cases $name" ;; esac
    done
else
    part_cases=$(python3 tests/area_compare/stimulus.py list part | cut -d' ' -f1)
    top_cases=$(python3 tests/area_compare/stimulus.py list top | cut -d' ' -f1)
fi
[ $level = top ] && part_cases=""
[ $level = part ] && top_cases=""
[ -n "$part_cases$top_cases" ] || stop "no cases"

# Both benches take the release names for their messages. A given clk period goes
# to the partition's bench, and to the top's stimulus, which times its register-port
# and TAP commands from it and hands it to the top's bench.
release_args="+old_release=$old_release +new_release=$new_release"

failed=""
part_run=0
top_run=0
part_cycles=0
clk_edges=0
rp_edges=0
tck_edges=0
start=$SECONDS
run_dir=$out/runs${mutant:+_$mutant}
rm -rf "$run_dir"
mkdir -p "$run_dir"

for name in $part_cases; do
    part_run=$((part_run + 1))
    lanes=$(python3 tests/area_compare/stimulus.py list part --all | awk -v name="$name" '$1 == name {print $2}')
    [ -n "$lanes" ] || { echo "$name: no such partition case"; failed="$failed $name"; continue; }
    python3 tests/area_compare/stimulus.py part "$name" "$run_dir/$name.txt" --seed "$seed" \
        || { echo "$name: stimulus not written"; failed="$failed $name"; continue; }
    printf '%s\n' "+stimulus=$run_dir/$name.txt" "+case=$name" $release_args ${period:+"+clk_period=$period"} > "$run_dir/$name.f"
    SIM_TOP=part_compare_tb SIM_CELLS=1 SIM_PLUSARGS="$run_dir/$name.f" \
        SIM_DEFINES="COMPARE_LANES=$lanes COMPARE_OLD_PART=${old_tag}_subarray_corr COMPARE_NEW_PART=${new_tag}_subarray_corr" \
        SIM_FILES="$(part_files "$old_files")$(part_files "$new_files")tests/area_compare/part_compare_tb.sv" \
        SIM_TIMEOUT=${COMPARE_TIMEOUT:-300} tools/sim.sh > "$run_dir/$name.log" 2>&1
    code=$?
    summary=$(grep -E "^PART-COMPARE $name: [0-9]+ cycles" "$run_dir/$name.log" | tail -1)
    echo "${summary:-$name: no summary} (N_LANES=$lanes)"
    pass=$(grep -E "^PART-COMPARE PASS $name [0-9]+ cycles$" "$run_dir/$name.log")
    correlations=$(sed -nE "s/^PART-COMPARE $name: [0-9]+ cycles, ([0-9]+) correlations.*/\1/p" "$run_dir/$name.log")
    if [ $code = 0 ] && [ -n "$pass" ] && ! grep -q 'FAIL' "$run_dir/$name.log" && [ "${correlations:-0}" -gt 0 ] \
        && check_ports "$run_dir/$name.log" subarray_corr; then
        part_cycles=$((part_cycles + $(echo "$pass" | awk '{print $4}')))
    else
        grep -E 'FAIL|ERROR' "$run_dir/$name.log" | head -4
        [ "${correlations:-0}" -gt 0 ] || grep -q 'first difference' "$run_dir/$name.log" || echo "$name: no correlation compared"
        check_ports "$run_dir/$name.log" subarray_corr || echo "$name: compared ports are not the outputs of subarray_corr"
        echo "$name: did not pass (status $code), see $run_dir/$name.log"
        failed="$failed $name"
    fi
done

for name in $top_cases; do
    top_run=$((top_run + 1))
    python3 tests/area_compare/stimulus.py top "$name" "$run_dir/$name" --seed "$seed" ${period:+--clk-ns "$period"} \
        || { echo "$name: stimulus not written"; failed="$failed $name"; continue; }
    printf '%s\n' "+case=$name" $release_args >> "$run_dir/$name.f"
    SIM_TOP=top_compare_tb SIM_CELLS=1 SIM_PLUSARGS="$run_dir/$name.f" \
        SIM_DEFINES="COMPARE_OLD_TOP=${old_tag}_compass_acq COMPARE_NEW_TOP=${new_tag}_compass_acq" \
        SIM_FILES="$old_files $new_files tests/area_compare/top_compare_tb.sv" \
        SIM_TIMEOUT=${COMPARE_TIMEOUT:-300} tools/sim.sh > "$run_dir/$name.log" 2>&1
    code=$?
    summary=$(grep -E "^TOP-COMPARE $name: [0-9]+ clk" "$run_dir/$name.log" | tail -1)
    echo "${summary:-$name: no summary}"
    pass=$(grep -E "^TOP-COMPARE PASS $name [0-9]+ [0-9]+ [0-9]+ edges$" "$run_dir/$name.log")
    correlations=$(sed -nE "s/^TOP-COMPARE $name: .* edges, ([0-9]+) correlations.*/\1/p" "$run_dir/$name.log")
    if [ $code = 0 ] && [ -n "$pass" ] && ! grep -q 'FAIL' "$run_dir/$name.log" && [ "${correlations:-0}" -gt 0 ] \
        && check_ports "$run_dir/$name.log" compass_acq; then
        read -r clk rp tck <<< "$(echo "$pass" | awk '{print $4, $5, $6}')"
        clk_edges=$((clk_edges + clk))
        rp_edges=$((rp_edges + rp))
        tck_edges=$((tck_edges + tck))
    else
        grep -E 'FAIL|ERROR' "$run_dir/$name.log" | head -4
        [ "${correlations:-0}" -gt 0 ] || grep -q 'first difference' "$run_dir/$name.log" || echo "$name: no correlation compared"
        check_ports "$run_dir/$name.log" compass_acq || echo "$name: compared ports are not the outputs of compass_acq"
        echo "$name: did not pass (status $code), see $run_dir/$name.log"
        failed="$failed $name"
    fi
done

# RESULT
seconds=$((SECONDS - start))
label="release $old_release against ${mutant:+mutant $mutant of }release $new_release, seed $seed${period:+, clk $period ns}"
if [ -n "$failed" ]; then
    echo "COMPARE FAIL $label: $(wc -w <<< "$failed") of $((part_run + top_run)) cases differ or did not run:$failed ($seconds s)"
    status=1
else
    echo "COMPARE PASS $label: $part_run partition cases, $part_cycles cycles; $top_run top cases, $clk_edges clk, $rp_edges rp_clk and $tck_edges tp_tck edges compared ($seconds s)"
    status=0
fi

# MUTANT
# A mutant must make exactly the expected cases fail, each with a first difference.
if [ -n "$expect" ]; then
    got=$(tr ' ' '\n' <<< "$failed" | sed '/^$/d' | sort | tr '\n' ' ')
    want=$(tr ' ' '\n' <<< "$expect" | sed '/^$/d' | sort | tr '\n' ' ')
    missing_difference=""
    for name in $want; do
        grep -qE "COMPARE FAIL $name: first difference" "$run_dir/$name.log" 2>/dev/null || missing_difference="$missing_difference $name"
    done
    if [ "$got" = "$want" ] && [ -z "$missing_difference" ]; then
        echo "MUTANT CAUGHT $mutant by exactly: $got"
        exit 0
    fi
    echo "MUTANT NOT CAUGHT AS EXPECTED $mutant: failed ${got:-none}, expected $want${missing_difference:+, no first difference in$missing_difference}"
    exit 1
fi
exit $status
