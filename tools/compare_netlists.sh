#!/bin/bash
# Compares two gate netlists of the same top with eqcheck, registers paired
# by name, scan held off. Writes WORK_DIR/report.json.
# Usage: compare_netlists.sh OLD.v NEW.v WORK_DIR LIBERTY...
set -uo pipefail

old=$1
new=$2
work_dir=$3
shift 3

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

# One thread and a step budget, so that a run gives the same answer on a
# loaded machine as on an idle one. With more threads the witnesses and the
# order of the differences follow the threads' timing. One thread often
# reports a single difference a run, so the caller asks again. The metal
# fix's calls take up to 23 million steps, and the budget leaves about nine
# times that. The wall budget only stops a run that hangs, which then ends
# with no answer.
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
threads: 1
budget_steps: 200000000
budget_wall_s: 3600
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?

# A run that ends on a budget, or leaves no report, has no answer, whatever
# its exit code.
summary=$(python3 - <<'SUMMARY'
import json
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print("no report")
else:
    resources = report.get("resources", {})
    budget = report.get("budget")
    print(f"{report.get('verdict')}, {report.get('comparison', {}).get('differences_found', 0)} differences, "
          f"{resources.get('steps')} steps, {resources.get('wall_s', 0.0):.1f} s"
          + (f", out of the {budget} budget" if budget else ""))
SUMMARY
)
if [ "$status" -le 1 ] && grep -q 'no report\|out of the' <<< "$summary"; then
    status=2
fi
echo "Compare: exit $status, $summary"
exit $status
