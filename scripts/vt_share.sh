#!/bin/bash
# vt_share.sh NETLIST: the share of SLVT cells, which must stay at 25% or below
set -euo pipefail
read -r total slvt < <(grep -oE "^\s*[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)\b" "$1" \
    | awk '{ total++ } /_SL$/ { slvt++ } END { print total, slvt + 0 }')
share=$(awk -v s="$slvt" -v t="$total" 'BEGIN { printf "%.1f", 100 * s / t }')
echo "SLVT cells: $slvt of $total ($share%)"
awk -v s="$share" 'BEGIN { exit !(s <= 25.0) }' || { echo "error: SLVT share over 25%"; exit 1; }
