#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck, through the hints that
# synthesis wrote. The checker refuses paths through links and inputs in its own
# folder, so the job runs in the real folder with its inputs one level below.
# Environment: EQUIV_DIR, EQUIV_TOP, EQUIV_RTL, EQUIV_NETLIST, EQUIV_HINTS,
# EQUIV_LIBS, EQUIV_REMOVE_PORTS, EQUIV_CONSTANTS (a map such as {scan_en: 0}).
set -e
mkdir -p "$EQUIV_DIR"
dir=$(readlink -f "$EQUIV_DIR")
rm -rf "$dir/in" "$dir/report.json" "$dir/equiv.log"
mkdir -p "$dir/in"

lib_words=""
lib_list=""
for lib in $EQUIV_LIBS; do
    lib_words="$lib_words --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done
remove_words=""
for port in $EQUIV_REMOVE_PORTS; do
    remove_words="$remove_words --remove-port $port"
done

gatesyn ref --top "$EQUIV_TOP" $lib_words $remove_words \
    -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" $EQUIV_RTL > "$dir/ref.log" 2>&1
cp "$EQUIV_NETLIST" "$dir/in/net.v"
cp -r "$EQUIV_HINTS" "$dir/in/hints"

cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: $EQUIV_CONSTANTS
clock_gates: as_enables
hints: ['in/hints']
budget_wall_s: 900
threads: 4
report_json: report.json
log_file: equiv.log
JOB

cd "$dir"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep 'Verdict' run.out || tail -5 run.out
exit $status
