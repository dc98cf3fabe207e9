#!/bin/bash
# Usage: scripts/scan_shift.sh OUT_DIR PARTITION_NETLIST [TOP_NETLIST]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
partition=$2
top=${3:-}
level=${top:+top}
level=${level:-partition}

fail() {
    echo "SCAN-SHIFT FAIL $level: $*"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
for netlist in "$partition" $top; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
done

# CHAINS FROM THE NETLIST
python3 "$root/scripts/scan_chains.py" --partition "$partition" ${top:+--top "$top"} > "$out/chains.txt"
trace=$?
cat "$out/chains.txt"
chains=$(grep -c '^chain ' "$out/chains.txt")
expected=$([ -n "$top" ] && echo 30 || echo 6)
[ "$chains" = "$expected" ] || fail "$chains chains traced, $expected expected"
awk '/^chain /{ printf "+length_%d=%d\n+invert_%d=%d\n", $2, $3, $2, $4 }' "$out/chains.txt" > "$out/plusargs.f"

# SHIFT SIMULATION
# Cut chains still shift, so that the simulation shows what the trace found.
files="$root/tb/checks/scan_shift_tb.sv $partition $top"
SIM_TOP=scan_shift_tb SIM_FILES="$files" SIM_CELLS=1 SIM_DEFINES="${top:+SCAN_TOP}" \
SIM_PLUSARGS="$out/plusargs.f" SIM_TIMEOUT=1200 "$root/tools/sim.sh" > "$out/sim.log" 2>&1
sim=$?
grep -E '^(chain|SCAN|SIM)' "$out/sim.log"

[ $sim = 0 ] || fail "simulation ended with status $sim, see $out/sim.log"
grep -q '^SCAN PASS' "$out/sim.log" || fail "no pass line from the simulation"
[ $trace = 0 ] || fail "the chains traced in the netlist are broken"
lengths=$(awk '/^chain /{ print $3 }' "$out/chains.txt" | sort -n | sed -n '1p;$p' | paste -sd' ')
echo "SCAN-SHIFT PASS $level: $chains chains of $(echo "$lengths" | sed 's/ / to /') flops shifted and measured"
