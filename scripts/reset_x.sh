#!/bin/bash
# Usage: scripts/reset_x.sh OUT_DIR [RTL_DIR]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
rtl_dir=${2:-$root/rtl}

fail() {
    echo "X-RESET FAIL $*"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$root/design.json" "$rtl_dir") || fail "design.json could not be read"
[ -n "$files" ] || fail "design.json lists no RTL"

SIM_TOP=reset_x_tb SIM_FILES="$(echo $files) $root/tb/checks/tap_master.sv $root/tb/checks/reset_x_tb.sv" \
SIM_CELLS=1 SIM_TIMEOUT=600 "$root/tools/sim.sh" > "$out/sim.log" 2>&1
sim=$?
grep -E '^(MBIST_STATUS|activity|[0-9.]+ ns|X-RESET|SIM|ERROR)' "$out/sim.log"

[ $sim = 0 ] || fail "simulation ended with status $sim, see $out/sim.log"
grep -q '^X-RESET PASS' "$out/sim.log" || fail "no pass line from the simulation, see $out/sim.log"
