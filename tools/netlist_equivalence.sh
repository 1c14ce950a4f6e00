#!/bin/bash
# equivalence of two gate netlists of one design, registers paired one to one by name
# usage: tools/netlist_equivalence.sh TOP WORK GOLDEN CANDIDATE LIBS
# EQ_CLOCKS and EQ_CONSTANTS as for equivalence.sh; EQ_SCAN_ADDED=1 where the candidate has scan chains that the
# golden lacks
set -euo pipefail
top=$1 work=$2 golden=$3 candidate=$4 libs=$5

# the checker refuses links on its paths and inputs in its own folder
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/net.v"
rm -f "$work/report.json"

lib_list=
for lib in $libs; do
    lib_list+="'$(readlink -f "$lib")', "
done
clock_list=$(printf "'%s', " ${EQ_CLOCKS:-clk})
constants="{$(printf '%s, ' ${EQ_CONSTANTS:-scan_en=0} | sed -E 's/=/: /g; s/, $//')}"

# a stitched chain gives the synchronizers' stages a reader on the next scan input, which the control rule refuses
scan_rules=
if [ "${EQ_SCAN_ADDED:-0}" = 1 ]; then
    scan_rules="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock: [${clock_list%, }]
constants: $constants
$scan_rules
threads: ${THREADS:-4}
budget_wall_s: ${EQ_WALL_SECONDS:-900}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml
