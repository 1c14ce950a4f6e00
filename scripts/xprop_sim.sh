#!/bin/bash
# usage: scripts/xprop_sim.sh [SEED]
# Runs tests/xprop on the RTL from an all-X start, then on a copy of the RTL
# for each tests/cases/xprop_*.sed, each of which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
work=build/verif/xprop
rm -rf $work
mkdir -p $work

python3 scripts/scan_chains.py icg rtl/common/agg_clock_gate.v -o $work/icg_cells.v

# the tile's sources as its design file lists them, under a given RTL root
file_list() {
    python3 - "$1" <<'EOF'
import glob, json, sys
root = sys.argv[1]
for pattern in json.load(open("designs/agg_tile.json"))["files"]:
    for path in sorted(glob.glob(pattern)):
        print(root + path[len("rtl"):] if path.startswith("rtl/") else path)
EOF
}

run() {
    local name=$1 rtl_root=$2
    {
        echo tests/scan/icg_model.v
        echo $work/icg_cells.v
        echo models/fakeregfile_128x64.v
        file_list $rtl_root
        echo tests/xprop/xprop_tb.sv
    } > $work/$name.f
    if tools/four_state_sim.sh $work/$name.f tb $seed $work/$name.log \
        && grep -q "^XPROP PASS" $work/$name.log; then
        echo "$name: pass"
        return 0
    fi
    echo "$name: fail"
    grep -m 5 -iE "error" $work/$name.log | sed 's/^/    /'
    return 1
}

status=0
run rtl rtl || status=1

for case in tests/cases/xprop_*.sed; do
    name=$(basename $case .sed)
    mkdir -p $work/$name
    cp -r rtl $work/$name/
    changed=0
    for file in $(find $work/$name/rtl -name '*.v'); do
        sed -f $case $file > $file.new
        if ! cmp -s $file $file.new; then
            changed=$((changed + 1))
        fi
        mv $file.new $file
    done
    if [ $changed -ne 1 ]; then
        echo "$name: the case changed $changed files, expected one"
        status=1
        continue
    fi
    if run $name $work/$name/rtl; then
        echo "$name: the bad RTL was not detected"
        status=1
    else
        echo "$name: detected, as expected"
    fi
done
exit $status
