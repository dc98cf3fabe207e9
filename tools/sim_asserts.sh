#!/bin/sh
# Counts the failed assertions in a log of tools/sim.sh and names the first.
# Usage: tools/sim_asserts.sh LOG
# Prints "assertions failed N", with the first one's scope and time when N > 0.
set -u
[ -f "${1:-}" ] || { echo "SIM FAIL no log ${1:-}"; exit 2; }
count=$(grep -c '^ERROR: .*\[ProcAssertFail\]' "$1")
if [ "$count" = 0 ]; then
    echo "assertions failed 0"
    exit 0
fi
first=$(grep -m1 -A1 '^ERROR: .*\[ProcAssertFail\]' "$1" | sed -n 's/^ *Time: *\([0-9]*\) *Scope: *\(.*\)$/\2 at \1 ps/p')
echo "assertions failed $count, the first ${first:-of unknown scope}"
