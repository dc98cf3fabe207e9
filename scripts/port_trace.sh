#!/bin/bash
# Usage: port_trace.sh OUT_DIR DESIGN_A.json DESIGN_B.json [RUN...]
# PORT_TRACE_OFFSETS lists port:cycles entries, each a port that design B may give
# that many cycles after design A.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 3 ]; then
    echo "usage: port_trace.sh OUT_DIR DESIGN_A.json DESIGN_B.json [RUN...]"
    echo "PORT-TRACE FAIL no designs given"
    exit 2
fi
out=$1
design_a=$2
design_b=$3
shift 3
level=""

stop() {
    echo "PORT-TRACE FAIL ${level:+$level: }$*"
    exit 1
}

# DESIGN FILES
# Each design gives its top, bench top, clock period and files, then one line per
# bench run: the run's name and its plusargs.
read_design() {
    python3 - "$1" <<'PY'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["top"])
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + bench["files"]))
for entry in bench["plusargs"]:
    words = shlex.split(entry)
    names = [word[len("+test="):] for word in words if word.startswith("+test=")]
    if len(names) != 1:
        sys.exit(f"no single +test= in '{entry}'")
    print(names[0], entry)
PY
}

for design in "$design_a" "$design_b"; do
    test -s "$design" || stop "$design missing"
done
text=$(read_design "$design_a") || stop "$design_a not read"
mapfile -t lines_a <<< "$text"
text=$(read_design "$design_b") || stop "$design_b not read"
mapfile -t lines_b <<< "$text"
[ ${#lines_a[@]} -ge 5 ] && [ ${#lines_b[@]} -ge 5 ] || stop "a design lists no bench runs"
level=${lines_a[0]}
[ "${lines_b[0]}" = "$level" ] || stop "tops differ (${lines_b[0]} in $design_b)"
[ "${lines_a[1]}" = "${lines_b[1]}" ] || stop "bench tops differ"
bench=${lines_a[1]}
period=${lines_a[2]}
files_a=${lines_a[3]}
files_b=${lines_b[3]}

declare -A entry_a entry_b
for line in "${lines_a[@]:4}"; do entry_a[${line%% *}]=${line#* }; done
for line in "${lines_b[@]:4}"; do entry_b[${line%% *}]=${line#* }; done

# RUNS
if [ $# -gt 0 ]; then
    runs=("$@")
else
    runs=()
    for line in "${lines_a[@]:4}"; do runs+=("${line%% *}"); done
    [ ${#entry_a[@]} = ${#entry_b[@]} ] || stop "the designs list different runs"
fi
[ ${#runs[@]} -gt 0 ] || stop "no runs"
for run in "${runs[@]}"; do
    [ -n "${entry_a[$run]:-}" ] || stop "run $run not in $design_a"
    [ -n "${entry_b[$run]:-}" ] || stop "run $run not in $design_b"
done

# PROBES AND PORT LISTS
# Every port that the RTL declares must be one that the probe records, on both sides.
case $level in
    compass_acq)   modules="compass_acq subarray_corr" ;;
    subarray_corr) modules="subarray_corr" ;;
    *)             stop "no probe for top $level" ;;
esac
mkdir -p "$out/ports"
probes=""
port_lists=""
output_lists=""
for module in $modules; do
    probe=tests/port_trace/${module}_ports.sv
    probes="$probes $probe"
    port_lists="$port_lists $out/ports/$module.txt"
    python3 scripts/port_trace.py ports "$module" $files_a > "$out/ports/$module.txt" \
        || stop "$(cat "$out/ports/$module.txt") in $design_a"
    python3 scripts/port_trace.py ports "$module" $files_b > "$out/ports/$module.b.txt" \
        || stop "$(cat "$out/ports/$module.b.txt") in $design_b"
    python3 scripts/port_trace.py ports "${module}_ports" "$probe" > "$out/ports/$module.probe.txt" \
        || stop "$(cat "$out/ports/$module.probe.txt")"
    cmp -s "$out/ports/$module.txt" "$out/ports/$module.b.txt" || stop "ports of $module differ between the designs"
    cmp -s "$out/ports/$module.txt" "$out/ports/$module.probe.txt" || stop "$probe does not record the ports of $module"
    if [ "$module" != "$level" ]; then
        python3 scripts/port_trace.py ports --outputs "$module" $files_a > "$out/ports/$module.outputs.txt" \
            || stop "$(cat "$out/ports/$module.outputs.txt") in $design_a"
        output_lists="$output_lists $out/ports/$module.outputs.txt"
    fi
done

# BENCH RUNS AND COMPARISON
# The runs go one at a time, because the simulator takes four threads.
failed=""
cycles=0
start=$SECONDS
for run in "${runs[@]}"; do
    for side in a b; do
        if [ $side = a ]; then entry=${entry_a[$run]}; files=$files_a; else entry=${entry_b[$run]}; files=$files_b; fi
        folder=$out/$run/$side
        rm -rf "$folder"
        mkdir -p "$folder"
        printf '%s\n' $entry +period_ns=$period +port_trace=$folder > "$folder/run.f"
        SIM_TOP=$bench SIM_FILES="$files$probes" SIM_CELLS=1 SIM_PLUSARGS=$folder/run.f \
            SIM_TIMEOUT=${PORT_TRACE_TIMEOUT:-900} tools/sim.sh > "$folder/sim.log" 2>&1
        code=$?
        if [ $code != 0 ] || [ "$(tail -1 "$folder/sim.log")" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$folder/sim.log"; then
            grep -E '^(ERROR|BENCH|SIM)' "$folder/sim.log" | head -5
            echo "$run: design ${side^^} did not end in BENCH PASS (status $code), see $folder/sim.log"
            failed="$failed $run"
            continue 2
        fi
    done

    result=$(python3 scripts/port_trace.py compare "$run" "$out/$run/a" "$out/$run/b" --ports $port_lists \
        ${output_lists:+--outputs $output_lists} ${PORT_TRACE_OFFSETS:+--offsets $PORT_TRACE_OFFSETS})
    code=$?
    echo "$result"
    if [ $code = 0 ] && [[ $result =~ ^$run:\ ([0-9]+)\ cycles,\ [0-9]+\ records?\ identical(,\ offsets\ .+)?$ ]]; then
        cycles=$((cycles + BASH_REMATCH[1]))
        # Identical records are removed, since the top's fill about 1.3 GB over all runs.
        [ "${PORT_TRACE_KEEP:-0}" = 1 ] || rm -f "$out/$run"/[ab]/*.trace
    else
        failed="$failed $run"
    fi
done

echo "bench runs and comparisons took $((SECONDS - start)) s"
if [ -n "$failed" ]; then
    echo "PORT-TRACE FAIL $level: $(wc -w <<< "$failed") of ${#runs[@]} runs differ or did not run:$failed"
    exit 1
fi
echo "PORT-TRACE PASS $level: ${#runs[@]} runs, $cycles cycles compared${PORT_TRACE_OFFSETS:+, offsets $PORT_TRACE_OFFSETS}"
