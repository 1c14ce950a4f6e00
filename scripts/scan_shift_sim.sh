#!/bin/bash
# usage: scripts/scan_shift_sim.sh [--cut] [lane|tile|all]
# --cut ties one flop-to-flop scan connection low in a copy of the netlist,
# and passes only if the simulation then fails.
set -euo pipefail
cd "$(dirname "$0")/.."

cut=0
if [ "${1:-}" = "--cut" ]; then
    cut=1
    shift
fi
levels=${1:-all}
[ "$levels" = all ] && levels="lane tile"

root=$PWD
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
work=build/verif/scan
mkdir -p $work

# the latest netlist of a block
netlist_of() {
    for stage in final 6_final 5_route 4_cts 3_place; do
        if [ -f build/$1/$stage.v ]; then
            echo build/$1/$stage.v
            return
        fi
    done
    echo "error: no placed netlist of $1; run 'make build/$1/3_place.v'" >&2
    exit 1
}

# cell behaviour from the kit's Liberty; the clock gates have none there
if [ ! -s $work/cells.v ]; then
    reads=""
    for vt in LVT RVT SLVT; do
        for group in INVBUF AO OA SIMPLE; do
            reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz);"
        done
        reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib);"
    done
    yosys -q -p "$reads write_verilog -noattr $work/cells.v.tmp" > $work/cells.log 2>&1
    mv $work/cells.v.tmp $work/cells.v
fi

status=0
for level in $levels; do
    run=$work/$level$([ $cut = 1 ] && echo _cut || true)
    rm -rf $run
    mkdir -p $run

    # copies, since the flows may rewrite their outputs meanwhile
    lane_netlist=$(netlist_of agg_lane)
    cp $lane_netlist $run/agg_lane.v
    cp build/agg_lane/logs/3_1_place_gp.log $run/agg_lane_stitch.log
    if [ $level = tile ]; then
        cp $(netlist_of agg_tile) $run/agg_tile.v
        cat build/agg_tile/logs/3_1_place_gp.log build/agg_tile/logs/3_place.log > $run/agg_tile_stitch.log
        lengths=$(python3 scripts/scan_chains.py lengths tile $run/agg_tile_stitch.log $run/agg_lane_stitch.log \
                  $run/agg_tile.v $run/agg_lane.v)
        netlists="$run/agg_tile.v $run/agg_lane.v"
        defines=-DSCAN_TILE
        victim=$run/agg_tile.v
    else
        lengths=$(python3 scripts/scan_chains.py lengths lane $run/agg_lane_stitch.log $run/agg_lane.v)
        netlists=$run/agg_lane.v
        defines=
        victim=$run/agg_lane.v
    fi
    echo "$level: $(echo $netlists | xargs -n1 basename | tr '\n' ' ')chains $lengths" | tee $run/summary.txt

    if [ $cut = 1 ]; then
        python3 scripts/scan_chains.py cut $victim -o $victim.cut | tee -a $run/summary.txt
        mv $victim.cut $victim
    fi

    python3 scripts/scan_chains.py icg $netlists -o $run/icg_cells.v
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
        --top-module scan_shift_tb $defines --Mdir $run/obj -o shift \
        $work/cells.v tests/scan/icg_model.v $run/icg_cells.v models/fakeregfile_128x64.v $netlists \
        tests/scan/scan_shift_tb.sv > $run/build.log 2>&1 || { tail -20 $run/build.log; exit 1; }
    $run/obj/shift $lengths > $run/shift.log 2>&1 || true
    grep -E "^chain|^load|^SCAN" $run/shift.log | tee -a $run/summary.txt

    if [ $cut = 1 ]; then
        if grep -q "^SCAN FAIL" $run/shift.log; then
            echo "$level: the cut chain was detected"
        else
            echo "$level: the cut chain was not detected"
            status=1
        fi
    elif ! grep -q "^SCAN PASS" $run/shift.log; then
        status=1
    fi
done
exit $status
