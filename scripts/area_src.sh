#!/bin/bash
# Builds the sources of release 1.4: a copy of release 1.3's patched sources with the
# patches of eco/area/series applied, and design files for sign-off whose paths point
# into the copy. The bench, its cases and the model are release 1.3's, unchanged.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
base=${AREA_BASE:-build/lp/src}
src=${AREA_SRC:-build/area/src}
series=${AREA_SERIES:-$root/eco/area/series}
cd "$root"

test -d "$base/rtl" || { echo "AREA-SRC FAIL no release 1.3 sources in $base"; exit 1; }
rm -rf "$src"
mkdir -p "$src"
(cd "$base" && tar -c .) | tar -x -C "$src"

# PATCHES
test -s "$series" || { echo "AREA-SRC FAIL no series file $series"; exit 1; }
count=0
while read -r name; do
    case "$name" in ''|'#'*) continue ;; esac
    test -s "eco/area/$name" || { echo "AREA-SRC FAIL missing patch eco/area/$name"; exit 1; }
    if ! patch -p1 -F0 -s --no-backup-if-mismatch -d "$src" < "eco/area/$name"; then
        echo "AREA-SRC FAIL $name does not apply"
        exit 1
    fi
    count=$((count + 1))
done < "$series"
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "AREA-SRC FAIL rejected hunks"
    exit 1
fi

# LOCKED FILES
# The bench, its cases and the model must be release 1.3's.
for path in tb model tests/gen_partition_cases.py tests/gen_top_cases.py tests/cases; do
    diff -rq "$base/$path" "$src/$path" > /dev/null || { echo "AREA-SRC FAIL $path differs from release 1.3"; exit 1; }
done

# DESIGN FILES FOR SIGN-OFF
python3 - "$src" <<'PY'
import json, os, sys
src = sys.argv[1]
for source, level, target in (("design.json", "compass_acq", "design.json"),
                              ("designs/subarray_corr.json", "subarray_corr", "subarray_corr.json")):
    design = json.load(open(os.path.join(src, source)))
    design["files"] = [os.path.join(src, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(src, name) for name in bench["files"]]
    bench["data"] = [os.path.join(src, name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={src}/tests/cases/{level}" for entry in bench["plusargs"]]
    design["model"] = os.path.join(src, design["model"])
    with open(os.path.join(os.path.dirname(src), target), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
PY
echo "AREA-SRC $count patches applied in $src"
