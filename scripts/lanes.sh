#!/bin/bash
# Elaborates, synthesizes and simulates subarray_corr at every N_LANES, each at the
# sample spacing it supports (K cycles per beam-sample). LANES_SRC is a release's
# source copy (build/g160/src after make g160-src), whose RTL, partition bench and
# bench cases are used. LANES_PERIOD is the release's clk period in ns and
# LANES_SDC its partition constraints, relative to the project's root. LANES_LIST
# picks pairs of N_LANES and K, such as "2:4".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${LANES_OUT:-$root/build/lanes}
tests="workload lag_limits reset_warmup reconfigure memory_test clip_peak overrun first_cycle"
sram_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

src=$(cd "${LANES_SRC:-$root/build/g160/src}" 2> /dev/null && pwd) \
    || { echo "LANES FAIL no source copy ${LANES_SRC:-$root/build/g160/src}: run make g160-src"; exit 1; }
mkdir -p "$out" && out=$(cd "$out" && pwd) || { echo "LANES FAIL cannot make $out"; exit 1; }

# The list above is release 1.0's, and release 1.2's patch series extends it in its
# copy, so the line must stay as it is. The window case came with release 1.2's
# bench, which every later copy holds.
if [ -d "$src/tests/cases/subarray_corr/window" ] && [[ " $tests " != *" window "* ]]; then
    tests="$tests window"
fi
tests=${LANES_TESTS:-$tests}

# The period and the constraints have no default, because the releases differ
# in both and a wrong pair would pass unnoticed.
period=${LANES_PERIOD:-}
sdc=${LANES_SDC:-}
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "LANES FAIL LANES_PERIOD '$period' is not a period in ns"; exit 1; }
(cd "$root" && test -s "$sdc") || { echo "LANES FAIL no constraints '$sdc' below $root"; exit 1; }

# SOURCES
for path in designs/subarray_corr.json tb/subarray_corr_tb.sv tb/cells/sg13g2_slgcp_1.sv; do
    test -s "$src/$path" || { echo "LANES FAIL $src/$path missing"; exit 1; }
done
for test in $tests; do
    test -d "$src/tests/cases/subarray_corr/$test" || { echo "LANES FAIL no bench case $test in $src/tests/cases/subarray_corr"; exit 1; }
done
echo "sources: $src, clk at $period ns, constraints $sdc"

for pair in ${LANES_LIST:-1:8 2:4 3:4 4:2}; do
    lanes=${pair%:*}
    interval=${pair#*:}
    dir=$out/n$lanes
    rm -rf "$dir"
    mkdir -p "$dir/rtl"

    # RTL COPY WITH THE DEFAULT CHANGED
    # The bench never overrides parameters, and the partition sits below the
    # bench's top, so the copy carries the lane count as its default.
    cp "$src"/rtl/*.sv "$dir/rtl/"
    sed -i -E "s/(parameter +int +N_LANES *= *)[0-9]+/\1$lanes/" "$dir/rtl/subarray_corr.sv"
    if ! grep -q "N_LANES = $lanes" "$dir/rtl/subarray_corr.sv"; then
        echo "FAIL N_LANES=$lanes: default not found in subarray_corr.sv"
        status=1
        continue
    fi
    files=$(python3 -c "import json,sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/') for f in json.load(open(sys.argv[2]))['files']))" \
        "$dir/rtl" "$src/designs/subarray_corr.json")

    # SYNTHESIS
    if make -s -C "$root" synth PART_LANES=$lanes PART_OUT="$dir/flow" PART_RTL="$files" PART_SDC="$sdc" > "$dir/synth.log" 2>&1; then
        cells=$(awk '$NF == "cells" {print $1; exit}' "$dir/flow/synth/cells.rpt")
        echo "ok   N_LANES=$lanes synthesized (${cells:-?} cells)"
    else
        echo "FAIL N_LANES=$lanes: synthesis, see $dir/synth.log"
        status=1
    fi

    # SIMULATION
    # The bench reads its cases below the folder it starts in, so it starts in
    # the source copy.
    if ! (cd "$dir" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module subarray_corr_tb -o ../tb --Mdir obj \
            "$sram_model/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_model/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$src/tb/cells/sg13g2_slgcp_1.sv" $files "$src/tb/subarray_corr_tb.sv") > "$dir/build.log" 2>&1; then
        echo "FAIL N_LANES=$lanes: bench build, see $dir/build.log"
        status=1
        continue
    fi
    for test in $tests; do
        (cd "$src" && "$dir/tb" +test=$test +interval=$interval +lanes=$lanes +period_ns=$period) > "$dir/$test.log" 2>&1
        last=$(grep -v "^- " "$dir/$test.log" | tail -1)
        if [ "$last" = "BENCH PASS" ]; then
            echo "ok   N_LANES=$lanes K=$interval $test"
        else
            echo "FAIL N_LANES=$lanes K=$interval $test: $last"
            status=1
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "LANES PASS"
else
    echo "LANES FAIL"
fi
exit $status
