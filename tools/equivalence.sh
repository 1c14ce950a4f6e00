#!/bin/bash
# equivalence of a layout netlist (scan off, scan outputs removed) against the RTL
# usage: tools/equivalence.sh TOP WORK NETLIST STAGES LIBS -- RTL files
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
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQ_WALL_SECONDS:-1800}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml
