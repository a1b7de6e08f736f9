#!/bin/bash
# Proves the synthesized netlist equal to the RTL with eqcheck.
# Usage: equivalence.sh TOP "SOURCES" NETLIST HINTS_DIR "LIBRARIES" WORK_DIR THREADS
set -euo pipefail

top=$1
sources=$2
netlist=$3
hints=$4
libraries=$5
threads=$7

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved work folder with its inputs one level down.
mkdir -p "$6"
work=$(realpath "$6")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in $libraries; do
    lib_args+=(--lib "$lib")
done

gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/reference.v" \
    --findings "$work/in/reference.findings" $sources > "$work/reference.log" 2>&1
cp "$netlist" "$work/in/netlist.v"
cp -r "$hints" "$work/in/hints"

# An x or an open case in the RTL lets the netlist take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

library_list=$(printf "'%s', " $(realpath $libraries))
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['line_clk', 'ctrl_clk']
control_rule: off
hints: ['in/hints']
threads: $threads
budget_wall_s: 3600
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -n 3 eqcheck.log
exit $status
