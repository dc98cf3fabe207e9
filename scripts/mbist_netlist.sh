#!/bin/bash
# Usage: scripts/mbist_netlist.sh OUT_DIR PARTITION_NETLIST TOP_NETLIST [SRAM:VALUE ...]
# Each SRAM:VALUE is a further run with SRAM's read data bit held at VALUE, which
# must report exactly that SRAM as failing.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
partition=$2
top=$3
shift 3
faults=${*:-"7:1 12:0"}

fail() {
    echo "MBIST-NETLIST FAIL $*"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
for netlist in "$partition" "$top"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
done
echo "netlists: $partition (partition), $top (top)"

passed=0
for run in clean $faults; do
    : > "$out/$run.f"
    if [ "$run" != clean ]; then
        [[ $run =~ ^([0-9]+):([01])$ ]] || fail "fault '$run' is not SRAM:VALUE"
        printf '+fault_sram=%s\n+fault_value=%s\n' "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" > "$out/$run.f"
    fi
    SIM_TOP=mbist_tb SIM_FILES="$root/tb/checks/tap_master.sv $root/tb/checks/mbist_tb.sv $partition $top" \
    SIM_CELLS=1 SIM_PLUSARGS="$out/$run.f" SIM_TIMEOUT=1200 "$root/tools/sim.sh" > "$out/$run.log" 2>&1
    sim=$?
    echo "run $run:"
    grep -E '^(fault|MBIST|SRAM|SIM)' "$out/$run.log" | sed 's/^/    /'
    [ $sim = 0 ] || fail "run $run ended with status $sim, see $out/$run.log"
    grep -q '^MBIST PASS' "$out/$run.log" || fail "run $run, see $out/$run.log"
    passed=$((passed + 1))
done
echo "MBIST-NETLIST PASS all 14 SRAMs pass, and each of $((passed - 1)) planted faults is reported in its own SRAM alone"
