#!/bin/bash
# Usage: scripts/prove_mutant.sh MUTANT OUT_DIR [RTL_DIR]
set -uf
root=$(cd "$(dirname "$0")/.." && pwd)
mutant=$1
out=$2
rtl_dir=${3:-$root/build/framed/src/rtl}
engine=${PROVE_ENGINE:-smtbmc yices}
mode=${PROVE_MODE:-prove}
depth=${PROVE_DEPTH:-1}
timeout=${PROVE_TIMEOUT:-3600}
pdk_root=${PDK_ROOT:-/opt/pdk}

fail() {
    echo "MUTANT-PROOF $mutant FAIL $*"
    exit 1
}

# MUTANTS
# Each mutant is one edit of one line of the patched sources. The line must
# read as given, so a change of the sources stops the proof instead of moving
# the edit.
expose=""
unpaired=""
splits=""
invariants=-
case $mutant in
    diff_product_123)
        file=diff_product.sv line=123 text='        if (valid[8]) begin'
        edit='126{/^            out_beam <= beam\[8\];$/d};122a\        out_beam <= beam[8];'
        expose="product_valid product_beam"
        unpaired="u_diff_product.out_beam"
        invariants=$root/scripts/mutant_invariants/diff_product_123.sv
        ;;
    psum_engine_81)
        file=psum_engine.sv line=81 text='    assign next_beam = start ? in_beam : beam[0];'
        edit="81s/start ? in_beam/1'b1 ? in_beam/"
        expose="u_psum_engine.active u_psum_engine.slot u_psum_engine.beam u_psum_engine.result lane_sum_i lane_sum_q
                product_valid product_beam g_lane?0?.u_lane.group_* g_lane?1?.u_lane.group_*"
        unpaired="u_psum_engine.beam u_psum_engine.ram?_*_addr u_psum_engine.result *u_lane.group_* *u_lane.sum_*"
        splits="u_psum_engine.beam[0:2]@u_psum_engine.active[0]"
        invariants=$root/scripts/mutant_invariants/psum_engine_81.sv
        ;;
    psum_engine_252)
        file=psum_engine.sv line=252 text="        assign total_i = 23'(segment_i) + 23'(signed'(stored[g][31:16]));"
        edit="252s/;\$/ \& ~(g == 1 ? 23'd2 : 23'd0);/"
        unpaired="u_psum_engine.result"
        ;;
    *)
        fail "unknown mutant"
        ;;
esac

# SOURCES
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -rf "$out/gold" "$out/gate" "$out/prove"
files=$(python3 -c 'import json, sys; print(" ".join(name[len("rtl/"):] for name in json.load(open(sys.argv[1]))["files"]))' \
    "$rtl_dir/../designs/subarray_corr.json") || fail "no design file beside $rtl_dir"
parameters=$(sed -n 's/^PART_LANES *= *\([0-9]*\)$/N_LANES=\1/p' "$root/flow/subarray_corr/config.mk")
[ -n "$parameters" ] || fail "no PART_LANES in flow/subarray_corr/config.mk"

cp -r "$rtl_dir" "$out/gold" && cp -r "$rtl_dir" "$out/gate" || fail "cannot copy $rtl_dir"
[ "$(sed -n "${line}p" "$out/gold/$file")" = "$text" ] || fail "$file:$line does not read '$text'"
sed -i "$edit" "$out/gate/$file" || fail "edit of $file failed"
cmp -s "$out/gold/$file" "$out/gate/$file" && fail "edit of $file changed nothing"
diff "$out/gold/$file" "$out/gate/$file" > "$out/mutant.diff"

# MITER
# Each copy is flattened with the SRAMs cut out at their pins and the kit's
# clock gates left as boxes, and the miter joins the two.
macro=RM_IHPSG13_2P_256x32_c2_bm_bist
cells="read_verilog -sv -lib $root/tb/cells/sg13g2_slgcp_1.sv; read_verilog -lib -DFUNCTIONAL $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$macro.v"
for side in gold gate; do
    sources=$(for name in $files; do printf '%s ' "$out/$side/$name"; done)
    exposed=$(for name in $expose; do printf 'w:%s ' "$name"; done)
    yosys -q -l "$out/$side.log" -p "$cells
        read_slang --top subarray_corr -G $parameters --ignore-assertions $sources
        hierarchy -top subarray_corr
        proc; flatten; memory; opt_dff -nodffe -nosdff; opt_clean
        setattr -set partition_port 1 x:*
        expose -evert t:$macro
        ${exposed:+expose $exposed}
        opt_clean
        rename subarray_corr $side
        delete =sg13g2_slgcp_1 =$macro
        write_json $out/$side.json" > /dev/null || fail "elaboration of $side failed, see $out/$side.log"
done

python3 "$root/scripts/mutant_miter.py" top "$out/gold.json" "$invariants" > "$out/miter.sv" \
    || fail "miter top not written"
yosys -q -l "$out/miter.log" -p "$cells
    read_json $out/gold.json
    read_json $out/gate.json
    read_verilog -sv -formal $out/miter.sv
    hierarchy -top miter
    proc; flatten; chformal -lower; delete t:\$scopeinfo; opt_clean
    write_json $out/flat.json" > /dev/null || fail "miter not built, see $out/miter.log"
python3 "$root/scripts/mutant_miter.py" pairs "$out/flat.json" "$out/miter.json" $unpaired $splits > "$out/pairs.log" \
    || fail "register pairs not made: $(cat "$out/pairs.log")"
grep '^MITER' "$out/pairs.log"

# PROOF
cat > "$out/prove.sby" <<EOF
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_json miter.json
prep -top miter

[files]
$out/miter.json
EOF

start=$(date +%s)
(cd "$out" && timeout "$timeout" sby -f prove.sby > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(cat "$out/prove/status" 2>/dev/null | head -1)
grep -E 'summary|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* *//' | tail -8

if [ $status = 0 ] && [ "${verdict%% *}" = PASS ] && [ "$mode" = prove ]; then
    echo "MUTANT-PROOF $mutant PROVED equivalent at the ports with $engine in $seconds s"
    exit 0
fi
if [ $status = 0 ] && [ "${verdict%% *}" = PASS ]; then
    fail "no counterexample in $depth cycles, which proves nothing ($seconds s)"
fi
if [ "${verdict%% *}" = FAIL ]; then
    trace=$(find "$out/prove" -name 'trace*.vcd' | sort | head -1)
    [ -n "$trace" ] && python3 "$root/scripts/mutant_miter.py" trace "$trace" > "$out/trace.txt" && cat "$out/trace.txt"
    echo "MUTANT-PROOF $mutant COUNTEREXAMPLE in $seconds s, trace $trace"
    exit 2
fi
fail "no proof after $seconds s (sby status ${verdict:-none}, exit $status), see $out/sby.log"
