#!/bin/bash
# Proves one RTL unit of a candidate copy equal to a reference copy from reset
# with eqcheck, the candidate synthesized by gatesyn first.
# Usage: unit_equivalence.sh LIBERTY TECH_LEF THREADS UNIT FILE REFERENCE_RTL CANDIDATE_RTL WORK_DIR SECONDS CLOCK RESET_N
# Exit 0 equal, 1 a difference with its witness, 2 no answer.
set -uo pipefail

liberty=$1
tech_lef=$2
threads=$3
unit=$4
file=$5
reference_rtl=$6
candidate_rtl=$7
seconds=$9
clock=${10}
reset=${11}

for tool in gatesyn eqcheck python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "Equivalence: undecided, $tool is missing"
        exit 2
    fi
done

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$8"
work=$(realpath "$8")
rm -rf "$work/in" "$work/eqcheck.work."* "$work/report.json" "$work/witness.vcd"
mkdir -p "$work/in"

# The unit with its packages and clock gate, and any other module it
# instantiates from the same folder
unit_sources() {
    local rtl
    rtl=$(realpath "$1")
    echo "$rtl"/*_pkg.sv "$rtl/clock_gate.sv" "$rtl/$file" -y "$rtl" +libext+.sv
}

# Reference
timeout "$seconds" gatesyn ref --top "$unit" --lib "$liberty" -o "$work/in/reference.v" \
    --findings "$work/in/reference.findings" $(unit_sources "$reference_rtl") \
    > "$work/reference.log" 2>&1 < /dev/null
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/in/reference.v" ]; then
    echo "Equivalence: undecided, the reference was not written (exit $status, log $work/reference.log)"
    exit 2
fi

# Candidate netlist
# Without --same-polarity a register may hold its complement, and the proof
# then fails.
timeout "$seconds" gatesyn --top "$unit" --lib "$liberty" --lef "$tech_lef" --threads "$threads" \
    --same-polarity -o "$work/in/candidate.v" $(unit_sources "$candidate_rtl") \
    > "$work/synthesis.log" 2>&1 < /dev/null
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/in/candidate.v" ]; then
    echo "Equivalence: undecided, the candidate was not synthesized (exit $status, log $work/synthesis.log)"
    exit 2
fi

# An x or an open case in the RTL lets the netlist take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

# The registers are free, so that a register that moved across logic can
# still be matched. A unit with neither the clock nor a register is compared
# as logic alone. One with registers but without the clock gets the reset
# job all the same, which eqcheck refuses.
timing="mode: reset
registers: free
reset: {$reset: 0}
reset_cycles: 1
clock: ['$clock']
clock_gates: as_enables"
if ! grep -qE "^ *input .*\b$clock;" "$work/in/reference.v" &&
   ! grep -qE '\\\$[a-z_]*(ff|ffe|ffsr|ffsre|latch|latchsr|sr|mem|mem_v2) ' "$work/in/reference.v"; then
    timing="mode: strict"
fi

# One thread keeps the witness and the suspects the same from run to run,
# and it was no slower than four on tone_nco.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$(realpath "$liberty")']
$timing
golden_x: $golden_x
coarse_cells: true
threads: 1
budget_wall_s: $seconds
report_json: report.json
trace_vcd: witness.vcd
JOB

# The wall budget includes the certificate check, so the hard stop only
# catches a run that hangs past it.
cd "$work"
timeout --kill-after=30 $((seconds + 120)) eqcheck --config job.yaml > eqcheck.log 2>&1 < /dev/null
status=$?
grep -m 1 'Verdict:' eqcheck.log | sed 's/^\[[^]]*\] \[[a-z]*\] //'

# A pass needs exit 0 and the report's verdict, a difference exit 1 and a
# complete witness. Anything else has no answer.
python3 - "$status" "$work" <<'SUMMARY'
import json
import sys

status, work = int(sys.argv[1]), sys.argv[2]
try:
    report = json.load(open(f"{work}/report.json"))
except (OSError, ValueError):
    print(f"Equivalence: undecided, exit {status} and no report (log {work}/eqcheck.log)")
    sys.exit(2)

verdict = report.get("verdict")
seconds = report.get("resources", {}).get("wall_s") or 0.0
differences = report.get("comparison", {}).get("differences") or []
if status == 0 and verdict == "EQUIVALENT" and not report.get("budget"):
    print(f"Equivalence: equal, {seconds:.1f} s")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT" and differences:
    first = differences[0]
    if first.get("witness_complete") and isinstance(first.get("frames"), int):
        print(f"Equivalence: differs at {first.get('golden')}, witness of {first['frames']} frames, "
              f"{seconds:.1f} s, waves {work}/witness.vcd")
        sys.exit(1)
print(f"Equivalence: undecided, exit {status}, {verdict}, {seconds:.1f} s (log {work}/eqcheck.log)")
sys.exit(2)
SUMMARY
