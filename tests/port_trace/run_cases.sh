#!/bin/bash
# Usage: run_cases.sh OUT
set -u
here=$(cd "$(dirname "$0")" && pwd)
compare="python3 $here/../../scripts/port_trace.py compare"
out=$1
rm -rf "$out"
mkdir -p "$out/ports"
printf '%s\n' clk rst_n in_valid corr_iq > "$out/ports/part.txt"
printf '%s\n' corr_iq > "$out/ports/part.outputs.txt"
total=0
missed=0

record() {
    printf '%s\n' "cycle time_ns clk rst_n in_valid corr_iq" \
        "1 4.571 1 0 0 xxxxxxxx" "2 11.713 1 1 1 xxxxxxxx" "3 18.855 1 1 0 0000abcd" "4 25.997 1 1 0 0000abcd"
}

# CASES
# Each case writes folder a and b, then names the exit status and a line that the
# comparison must print.
case_identical() { record > a/dut.trace; record > b/dut.trace; }
case_value()     { record > a/dut.trace; record | sed 's/^3 18.855 1 1 0 0000abcd/3 18.855 1 1 0 0000abce/' > b/dut.trace; }
case_x()         { record > a/dut.trace; record | sed 's/^2 11.713 1 1 1 xxxxxxxx/2 11.713 1 1 1 00000000/' > b/dut.trace; }
case_unknown()   { record > a/dut.trace
                   record | sed -e 's/^2 11.713 1 1 1 xxxxxxxx/2 11.713 1 1 1 00000000/' \
                                -e 's/^4 25.997 1 1 0 0000abcd/4 25.997 1 1 0 0000abce/' > b/dut.trace; }
case_instance()  { record > a/dut.trace; record > b/dut.trace; record > a/dut.u0.trace
                   record | sed 's/^4 25.997 1 1 0 0000abcd/4 25.997 1 1 0 0000abce/' > b/dut.u0.trace; }
case_input()     { record > a/dut.trace; record > b/dut.trace; record > a/dut.u0.trace
                   record | sed 's/^4 25.997 1 1 0 0000abcd/4 25.997 1 1 1 0000abcd/' > b/dut.u0.trace; }
case_dut_input() { record > a/dut.trace; record | sed 's/^4 25.997 1 1 0 0000abcd/4 25.997 1 1 1 0000abcd/' > b/dut.trace; }
case_short()     { record > a/dut.trace; record | head -4 > b/dut.trace; }
case_empty()     { record | head -1 > a/dut.trace; record | head -1 > b/dut.trace; }
case_missing()   { record > a/dut.trace; record > b/dut.trace; record > a/dut.u0.trace; }
case_none()      { :; }
case_unparsed()  { record > a/dut.trace; record | sed 's/^3 18.855 1 1 0 0000abcd/3 18.855 1 1 0/' > b/dut.trace; }
case_header()    { record | sed '1s/corr_iq/corr_data/' > a/dut.trace; record | sed '1s/corr_iq/corr_data/' > b/dut.trace; }

while read -r name status pattern; do
    total=$((total + 1))
    mkdir -p "$out/$name/a" "$out/$name/b"
    (cd "$out/$name" && "case_$name")
    $compare "$name" "$out/$name/a" "$out/$name/b" --ports "$out/ports/part.txt" \
        --outputs "$out/ports/part.outputs.txt" > "$out/$name.log" 2>&1
    got=$?
    if [ "$got" != "$status" ] || ! grep -Eq -- "$pattern" "$out/$name.log"; then
        echo "MISS $name: exit $got, $(head -1 "$out/$name.log")"
        missed=$((missed + 1))
    else
        echo "ok   $name: $(head -1 "$out/$name.log")"
    fi
done <<'CASES'
identical 0 ^identical: 4 cycles, 1 record identical$
value     1 first difference at cycle 3 \(18.855 ns\), dut corr_iq: A 0000abcd, B 0000abce$
x         1 first difference at cycle 2 \(11.713 ns\), dut corr_iq: A xxxxxxxx, B 00000000$
unknown   1 first difference between known values at cycle 4 \(25.997 ns\), dut corr_iq: A 0000abcd, B 0000abce$
instance  1 dut.u0 differs in 1 of 4 cycles from cycle 4$
input     0 ^input: 4 cycles, 2 records identical$
dut_input 1 first difference at cycle 4 \(25.997 ns\), dut in_valid: A 0, B 1$
short     1 design B's record ends after 3 cycles
empty     1 empty record$
missing   1 records differ, only A: dut.u0.trace, only B: -$
none      1 no records from design A$
unparsed  1 line 4 of B: 5 fields where the header has 6$
header    1 header names no module's ports in order$
CASES

if [ $missed -ne 0 ] || [ $total -eq 0 ]; then
    echo "PORT-TRACE-CASES FAIL $missed of $total cases"
    exit 1
fi
echo "PORT-TRACE-CASES PASS $total cases"
