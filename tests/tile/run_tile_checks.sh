#!/bin/bash
# builds the tile's check bench at one lane count and runs its tests
# usage: tests/tile/run_tile_checks.sh [--lanes 6|7|8] [--rtl DIR] [--out DIR] [--seeds "1 2 ..."] [TEST...]
set -euo pipefail

lanes=7
rtl=rtl
out=build/tile_checks
seeds="1 2 3 4 5 6 7 8"
run_limit=120
tests=()
while [ $# -gt 0 ]; do
    case "$1" in
        --lanes) lanes=$2; shift 2 ;;
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --*) echo "error: unknown option $1" >&2; exit 2 ;;
        *) tests+=("$1"); shift ;;
    esac
done
if [ ${#tests[@]} -eq 0 ]; then
    tests=(replay_in_order spill_random status_reset pairs_stall results_stall)
fi
case "$lanes" in
    6|7|8) ;;
    *) echo "error: --lanes takes 6, 7 or 8" >&2; exit 2 ;;
esac

rtl=$(cd "$rtl" && pwd)
mkdir -p "$out"
dir=$(cd "$out" && pwd)/lanes_$lanes
mkdir -p "$dir"
cd "$(dirname "$0")/../.."

# the tile with its LANES default changed in a copy
sed -E "s/^(    parameter LANES = )[0-9]+$/\1$lanes/" "$rtl/agg_tile.v" > "$dir/agg_tile.v"
grep -q "^    parameter LANES = $lanes$" "$dir/agg_tile.v" || { echo "error: LANES not set in $dir/agg_tile.v" >&2; exit 1; }

sources=("$rtl/common/agg_sync.v" "$rtl/common/agg_clock_gate.v" "$rtl/common/agg_sram_128x64.v"
    "$rtl"/lane/*.v "$rtl"/spine/*.v "$dir/agg_tile.v")
bench=(tb/agg_ref_pkg.sv tb/ahb_master.sv tb/axis_pair_source.sv tb/axis_result_sink.sv tests/tile/tile_checks_tb.sv)

echo "building the check bench, $lanes lanes, RTL from $rtl"
rm -f "$dir/obj/bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
    -DAGG_TB_LANES="$lanes" --top-module tile_checks_tb --x-initial unique --x-assign unique \
    -Mdir "$dir/obj" -o bench -j 4 models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.v \
    "${sources[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "error: the bench did not build" >&2; exit 1; }

runs=()
for test in "${tests[@]}"; do
    case "$test" in
        spill_random) for seed in $seeds; do runs+=("$test:$seed"); done ;;
        *) runs+=("$test:1") ;;
    esac
done

failed=0
for run in "${runs[@]}"; do
    test=${run%%:*}
    seed=${run##*:}
    log=$dir/${test}_seed$seed.log
    echo "$test, seed $seed, $lanes lanes:"
    status=0
    timeout --kill-after=10 "$run_limit" "$dir/obj/bench" +test="$test" +seed="$seed" +verilator+seed+"$seed" \
        +verilator+quiet > "$log" 2>&1 || status=$?
    grep -E "^FIGURE " "$log" | sed 's/^/  /' || true
    verdict=$(grep -E "^CHECK (PASS|FAIL) " "$log" | tail -n 1 || true)
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "  CHECK FAIL $test: timed out after $run_limit s"
        failed=1
    elif [ -z "$verdict" ]; then
        echo "  CHECK FAIL $test: no verdict, exit status $status (see $log)"
        failed=1
    elif [ "$status" -ne 0 ]; then
        echo "  $verdict"
        echo "  CHECK FAIL $test: exit status $status (see $log)"
        failed=1
    else
        echo "  $verdict"
        [ "$verdict" = "CHECK PASS $test" ] || failed=1
    fi
done
exit $failed
