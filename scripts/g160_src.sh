#!/bin/bash
# Builds the sources of release 1.5, the 160 MHz grade: a copy of release 1.4's
# patched sources with the patches of eco/g160/series applied, release 1.4's design
# files pointed into the copy (base_*.json), the grade's design files made from them
# by scripts/grade_design.py (clk's period and target alone changed) and the flow's
# constraints of the grade (scripts/grade_sdc.py). The bench, its cases and the
# model are release 1.4's, unchanged.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
base=${G160_BASE:-build/area/src}
src=${G160_SRC:-build/g160/src}
period=${G160_PERIOD:-6.25}
series=$root/eco/g160/series
cd "$root"
out=$(dirname "$src")

test -d "$base/rtl" || { echo "G160-SRC FAIL no release 1.4 sources in $base"; exit 1; }
rm -rf "$src"
mkdir -p "$src"
(cd "$base" && tar -c .) | tar -x -C "$src"

# PATCHES
test -s "$series" || { echo "G160-SRC FAIL no series file $series"; exit 1; }
count=0
while read -r name; do
    case "$name" in ''|'#'*) continue ;; esac
    test -s "eco/g160/$name" || { echo "G160-SRC FAIL missing patch eco/g160/$name"; exit 1; }
    if ! patch -p1 -F0 -s --no-backup-if-mismatch -d "$src" < "eco/g160/$name"; then
        echo "G160-SRC FAIL $name does not apply"
        exit 1
    fi
    count=$((count + 1))
done < "$series"
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "G160-SRC FAIL rejected hunks"
    exit 1
fi

# LOCKED FILES
for path in tb model tests/gen_partition_cases.py tests/gen_top_cases.py tests/cases; do
    diff -rq "$base/$path" "$src/$path" > /dev/null || { echo "G160-SRC FAIL $path differs from release 1.4"; exit 1; }
done

# DESIGN FILES: release 1.4's form pointed into the copy, then the grade's
python3 - "$src" "$out" <<'PY'
import json, os, sys
src, out = sys.argv[1], sys.argv[2]
for source, level, target in (("design.json", "compass_acq", "base_design.json"),
                              ("designs/subarray_corr.json", "subarray_corr", "base_subarray_corr.json")):
    design = json.load(open(os.path.join(src, source)))
    design["files"] = [os.path.join(src, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(src, name) for name in bench["files"]]
    bench["data"] = [os.path.join(src, name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={src}/tests/cases/{level}" for entry in bench["plusargs"]]
    design["model"] = os.path.join(src, design["model"])
    with open(os.path.join(out, target), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
PY
for level in design subarray_corr; do
    python3 scripts/grade_design.py --period "$period" "$out/base_$level.json" "$out/$level.json"
    python3 scripts/grade_design.py --check "$out/base_$level.json" "$out/$level.json"
done

# CONSTRAINTS OF THE GRADE FOR THE FLOW
mkdir -p "$out/constraints"
python3 scripts/grade_sdc.py subarray_corr "$period" constraints/subarray_corr.sdc "$out/constraints/subarray_corr.sdc"
python3 scripts/grade_sdc.py compass_acq "$period" constraints/compass_acq.sdc "$out/constraints/compass_acq.sdc"
echo "G160-SRC $count patches applied in $src, clk at $period ns"
