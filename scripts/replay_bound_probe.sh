#!/bin/bash
# Measures what bounds the replay rate with reads in order at 6 lanes: the tile's check bench test
# replay_in_order at 6 lanes, on copies of the RTL and the bench with one setting changed in each:
#   rows14, rows15: the lane queue with 14 or 15 rows a bank (56 or 60 entries) and as many crossbar credits
#   latency4, latency40: the bench's memory returning read data after 4 or 40 cycles instead of 20
# It prints the figures of each run; a run's own verdict is against 3.6 as in make tile-checks-lanes, and is
# reported, not taken as this probe's result. The probe fails if a copy could not be changed or a run gave no figure.
# usage: scripts/replay_bound_probe.sh [--out DIR] [VARIANT...]
set -euo pipefail

out=build/replay_bound_probe
variants=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        --*) echo "error: unknown option $1" >&2; exit 2 ;;
        *) variants+=("$1"); shift ;;
    esac
done
if [ ${#variants[@]} -eq 0 ]; then
    variants=(rows14 rows15 latency4 latency40)
fi

cd "$(dirname "$0")/.."
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
for variant in "${variants[@]}"; do
    tree=$out/$variant/tree
    rm -rf "$out/$variant"
    mkdir -p "$tree"
    # the committed files of this checkout
    git ls-files -z rtl tests/tile tb models | xargs -0 cp --parents -t "$tree"
    case "$variant" in
        rows1[0-5])
            rows=${variant#rows}
            sed -i -E "s/^(  localparam ROWS  = )12;$/\1$rows;/" "$tree/rtl/lane/agg_lane_queue.v"
            sed -i -E "s/(credit\[6\*l \+: 6\] +<= )6'd48;/\16'd$((4 * rows));/" "$tree/rtl/spine/agg_crossbar.v"
            grep -q "^  localparam ROWS  = $rows;$" "$tree/rtl/lane/agg_lane_queue.v" \
                && grep -q "<= 6'd$((4 * rows));" "$tree/rtl/spine/agg_crossbar.v" \
                || { echo "error: $variant: the queue or the credits were not changed" >&2; failed=1; continue; }
            ;;
        latency*)
            latency=${variant#latency}
            sed -i -E "/task automatic test_replay_in_order/,/finish_query\(\"replay_in_order\"/ \
                s/mem\.read_latency = 20;/mem.read_latency = $latency;/" "$tree/tests/tile/tile_checks_tb.sv"
            grep -q "mem.read_latency = $latency;" "$tree/tests/tile/tile_checks_tb.sv" \
                || { echo "error: $variant: the bench's read latency was not changed" >&2; failed=1; continue; }
            ;;
        *) echo "error: unknown variant $variant" >&2; exit 2 ;;
    esac
    echo "$variant:"
    (cd "$tree" && tests/tile/run_tile_checks.sh --lanes 6 --out "$out/$variant/run" replay_in_order) \
        > "$out/$variant/run.log" 2>&1 || true
    if ! grep -q "FIGURE replay_in_order_records_per_cycle" "$out/$variant/run.log"; then
        echo "error: $variant gave no replay figure (see $out/$variant/run.log)" >&2
        failed=1
        continue
    fi
    grep -E "FIGURE replay_in_order_(records_per_cycle|cycles)|CHECK " "$out/$variant/run.log"
done
exit $failed
