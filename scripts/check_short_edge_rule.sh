#!/bin/bash
# The own spacing rule (rules/short_edge_space.drc) on two small layouts: a gap of 14 nm between a line end and
# a longer edge on M3 must give one marker, and the same shapes 18 nm apart none.
# usage: scripts/check_short_edge_rule.sh OUT_DIR
set -euo pipefail
out=${1:?usage: $0 OUT_DIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$(dirname "$0")/.."

count() {  # CASE: writes the layout, runs the rule and prints its number of markers
    local case=$1 gds=$out/$1.gds report=$out/$1.lyrdb
    python3 - "tests/cases/$case.txt" "$gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("short_edge_case")
for line in open(sys.argv[1]):
    line = line.split("#")[0].split()
    if not line:
        continue
    layer, datatype, x0, y0, x1, y1 = map(int, line)
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(x0, y0, x1, y1))
layout.write(sys.argv[2])
PY
    rm -f "$report"
    klayout -b -r rules/short_edge_space.drc -rd input="$gds" -rd top_cell=short_edge_case -rd report="$report" \
        -rd threads=1 > "$out/$case.log" 2>&1 || { tail -5 "$out/$case.log" >&2; echo "error: the rule did not run on $case" >&2; exit 1; }
    [ -s "$report" ] || { echo "error: no report for $case" >&2; exit 1; }
    python3 - "$report" <<'PY'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
if "M3.S.1.short" not in categories:
    sys.exit("error: the report has no category M3.S.1.short")
print(sum(1 for item in root.iter("item") if item.findtext("category").strip("'") == "M3.S.1.short"))
PY
}

bad=$(count short_edge_gap_14nm)
good=$(count short_edge_gap_18nm)
echo "M3 markers: $bad at a 14 nm gap, $good at 18 nm"
if [ "$bad" -ne 1 ] || [ "$good" -ne 0 ]; then
    echo "FAIL: the rule should mark the 14 nm gap once and the 18 nm gap not at all"
    exit 1
fi
echo "PASS"
