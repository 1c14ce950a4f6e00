#!/bin/bash
# equivalence of a layout netlist (scan off, scan outputs removed) against the RTL
# usage: tools/equivalence.sh TOP WORK NETLIST STAGES LIBS -- RTL files
# EQ_BLACKBOXES names modules that the netlist holds as macros, EQ_CLOCKS the clocks (default clk), EQ_CONSTANTS the
# held inputs (default scan_en=0) and EQ_RESETS the resets, both as NAME=VALUE; EQ_RTL_X=any lets an x of the RTL
# stand for any value
set -euo pipefail
top=$1 work=$2 netlist=$3 stages=$4 libs=$5
shift 6

# the checker refuses links on its paths and inputs in its own folder
mkdir -p "$work/in"
work=$(readlink -f "$work")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"
cp "$netlist" "$work/in/net.v"

lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
box_args=()
for box in ${EQ_BLACKBOXES:-}; do
    box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

lib_list=
for lib in $libs; do
    lib_list+="'$(readlink -f "$lib")', "
done
clocks=(${EQ_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")
constants="{$(printf '%s, ' ${EQ_CONSTANTS:-scan_en=0} | sed -E 's/=/: /g; s/, $//')}"
resets=
if [ -n "${EQ_RESETS:-}" ]; then
    resets="reset: {$(printf '%s, ' ${EQ_RESETS} | sed -E 's/=/: /g; s/, $//')}
reset_cycles: ${EQ_RESET_CYCLES:-16}"
fi
golden_x=free
if [ "${EQ_RTL_X:-}" = any ]; then
    golden_x=dont_care
fi

# several clocks: crossings of free registers are searched at best effort, and the control rule is off because a
# synchronizer's first stage has no partner of its own
clock_rules=
if [ ${#clocks[@]} -gt 1 ]; then
    clock_rules="crossings: best_effort
control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: $constants
$resets
$clock_rules
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQ_WALL_SECONDS:-1800}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml
