#!/bin/bash
# Proves a netlist of the top equal to the RTL with eqcheck.
# Usage: equivalence.sh TOP "SOURCES" NETLIST HINTS_DIR "LIBRARIES" WORK_DIR THREADS [SCAN_ENABLE SCAN_OUTPUT]
set -euo pipefail

top=$1
sources=$2
netlist=$3
hints=$4
libraries=$5
threads=$7
scan_enable=${8:-}
scan_output=${9:-}

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved work folder with its inputs one level down.
mkdir -p "$6"
work=$(realpath "$6")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

lib_args=()
for lib in $libraries; do
    lib_args+=(--lib "$lib")
done

# Stitched scan chains
# The chains end on the scan output, which the RTL ties to 0, so that port
# leaves the reference and the netlist's copy alike, and the scan enable is
# held off. The shift path is the scan checks' to judge.
remove_args=()
constants=""
if [ -n "$scan_output" ]; then
    remove_args=(--remove-port "$scan_output")
    constants="constants: {$scan_enable: 0}"$'\n'
fi

gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" -o "$work/in/reference.v" \
    --findings "$work/in/reference.findings" $sources > "$work/reference.log" 2>&1
if [ -n "$scan_output" ]; then
    python3 - "$netlist" "$work/in/netlist.v" "$top" "$scan_output" <<'STRIP'
import re
import sys

source, target, top, port = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: {top} has no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                      lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
STRIP
else
    cp "$netlist" "$work/in/netlist.v"
fi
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
${constants}hints: ['in/hints']
threads: $threads
budget_wall_s: 3600
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -n 3 eqcheck.log

# Verdict and the outputs that differ
python3 - "$status" <<'SUMMARY'
import json
import sys

try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print(f"Equivalence: exit {sys.argv[1]}, no report")
else:
    names = [entry.get("golden") for entry in report.get("comparison", {}).get("differences", [])]
    print(f"Equivalence: exit {sys.argv[1]}, {report.get('verdict')}"
          + (f", outputs that differ: {' '.join(names)}" if names else ""))
SUMMARY
exit $status
