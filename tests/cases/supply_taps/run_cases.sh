#!/bin/sh
# Usage: run_cases.sh OUT
here=$(dirname "$0")
check="$here/../../../scripts/check_supply_taps.py"
out=$1
mkdir -p "$out" || exit 1
grep -Ev '^(#|$)' "$here/cases.txt" > "$out/cases.txt"
total=0
missed=0
while read -r name lef status failed pattern; do
    total=$((total + 1))
    log="$out/$name.log"
    set -- "$here/$name.def"
    if [ "$lef" != - ]; then
        log="$out/${name}_${lef%.lef}.log"
        set -- "$@" --lef "$here/$lef"
    fi
    python3 "$check" "$@" > "$log" 2>&1
    got=$?
    summary=$(tail -1 "$log")
    want="SUPPLY-TAPS FAIL $failed of 12 taps"
    [ "$status" = 0 ] && want="SUPPLY-TAPS PASS 12 taps"
    case "$summary" in
        "$want" | "$want, "*) matched=yes ;;
        *) matched=no ;;
    esac
    if [ "$got" != "$status" ] || [ $matched = no ] || ! grep -Eq -- "$pattern" "$log"; then
        echo "MISS $name $lef: exit $got, $summary"
        missed=$((missed + 1))
    else
        echo "ok   $name $lef: $summary"
    fi
done < "$out/cases.txt"
if [ $missed -ne 0 ] || [ $total -eq 0 ]; then
    echo "TEST-CHECK-TAPS FAIL $missed of $total cases"
    exit 1
fi
echo "TEST-CHECK-TAPS PASS $total cases"
