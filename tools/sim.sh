#!/bin/sh
# Runs a testbench in poppy, in four states. SIM_CELLS=1 adds the kit's cell
# models with specify blocks off and the SRAMs' functional models, for a netlist
# or for RTL that instantiates kit cells. The run fails on a missing simulator, a
# compile error, $error, a failed assertion or SIM_TIMEOUT seconds.
# Environment: SIM_TOP, SIM_FILES, SIM_DEFINES, SIM_PLUSARGS (a file of plusargs),
# SIM_CELLS, SIM_TIMEOUT (default 900), SIM_ASSERT (0 drops every assertion, for
# diagnostic runs only).
set -u
command -v poppy > /dev/null || { echo "SIM FAIL poppy not found"; exit 127; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
args="--threads 4 --top $SIM_TOP"
[ "${SIM_ASSERT:-1}" = 0 ] && args="$args --no-assert"
for define in ${SIM_DEFINES:-}; do
    args="$args +define+$define"
done
if [ "${SIM_CELLS:-0}" = 1 ]; then
    args="$args -nospecify +define+FUNCTIONAL"
    models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for sram in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
        models="$models $kit/sg13g2_sram/verilog/$sram.v"
    done
else
    models=""
fi
for file in $SIM_FILES $models ${SIM_PLUSARGS:-}; do
    [ -f "$file" ] || { echo "SIM FAIL missing $file"; exit 2; }
done
[ -n "${SIM_PLUSARGS:-}" ] && args="$args -f $SIM_PLUSARGS"

status=0
timeout "${SIM_TIMEOUT:-900}" poppy sim $args $SIM_FILES $models || status=$?
[ $status = 124 ] && echo "SIM FAIL timed out after ${SIM_TIMEOUT:-900} s"
exit $status
