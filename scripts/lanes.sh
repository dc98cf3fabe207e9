#!/bin/bash
# Elaborates, synthesizes and simulates subarray_corr at every N_LANES, each at the
# sample spacing it supports (K cycles per beam-sample). LANES_LIST picks pairs
# of N_LANES and K, such as "2:4".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${LANES_OUT:-$root/build/lanes}
tests="workload lag_limits reset_warmup reconfigure memory_test clip_peak overrun first_cycle"
sram_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

for pair in ${LANES_LIST:-1:8 2:4 3:4 4:2}; do
    lanes=${pair%:*}
    interval=${pair#*:}
    dir=$out/n$lanes
    rm -rf "$dir"
    mkdir -p "$dir/rtl"

    # RTL COPY WITH THE DEFAULT CHANGED
    # The bench never overrides parameters, and the partition sits below the
    # bench's top, so the copy carries the lane count as its default.
    cp "$root"/rtl/*.sv "$dir/rtl/"
    sed -i -E "s/(parameter +int +N_LANES *= *)[0-9]+/\1$lanes/" "$dir/rtl/subarray_corr.sv"
    if ! grep -q "N_LANES = $lanes" "$dir/rtl/subarray_corr.sv"; then
        echo "FAIL N_LANES=$lanes: default not found in subarray_corr.sv"
        status=1
        continue
    fi

    # SYNTHESIS
    if make -s -C "$root" synth PART_LANES=$lanes PART_OUT="$dir/flow" > "$dir/synth.log" 2>&1; then
        cells=$(awk '$NF == "cells" {print $1; exit}' "$dir/flow/synth/cells.rpt")
        echo "ok   N_LANES=$lanes synthesized (${cells:-?} cells)"
    else
        echo "FAIL N_LANES=$lanes: synthesis, see $dir/synth.log"
        status=1
    fi

    # SIMULATION
    files=$(python3 -c "import json,sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/') for f in json.load(open('$root/designs/subarray_corr.json'))['files']))" "$dir/rtl")
    if ! (cd "$dir" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module subarray_corr_tb -o ../tb --Mdir obj \
            "$sram_model/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_model/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$root/tb/cells/sg13g2_slgcp_1.sv" $files "$root/tb/subarray_corr_tb.sv") > "$dir/build.log" 2>&1; then
        echo "FAIL N_LANES=$lanes: bench build, see $dir/build.log"
        status=1
        continue
    fi
    for test in $tests; do
        (cd "$root" && "$dir/tb" +test=$test +interval=$interval +lanes=$lanes +period_ns=7.1428) > "$dir/$test.log" 2>&1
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
