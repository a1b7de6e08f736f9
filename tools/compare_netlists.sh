#!/bin/bash
# Compares two gate netlists of the same top with eqcheck, registers paired
# by name, scan held off. Writes WORK_DIR/report.json.
# Usage: compare_netlists.sh OLD.v NEW.v WORK_DIR THREADS LIBERTY...
set -uo pipefail

old=$1
new=$2
threads=$4
work_dir=$3
shift 4

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

library_list=$(printf "'%s', " $(realpath "$@"))
cat > "$work/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'semeru_jtg'
verilog_design2_top: 'semeru_jtg'
liberty_files: [${library_list%, }]
registers: paired
clock: ['line_clk', 'ctrl_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
cloned_gates: allow
clock_gates: as_enables
ignored_cells: ['sky130_fd_sc_hd__diode_2']
max_reported_differences: 64
threads: $threads
budget_wall_s: 900
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -n 2 eqcheck.log
exit $status
