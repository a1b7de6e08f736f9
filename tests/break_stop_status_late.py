"""Clears gen_run_q, and with it STATUS[0], one line cycle late at a stop"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_stop_status_late.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
edits = [
    ("  logic        gen_run_q;\n",
     "  logic        gen_run_q;\n  logic        run_late_q;\n"),
    ("      gen_run_q <= 1'b0;\n",
     "      gen_run_q <= 1'b0;\n      run_late_q <= 1'b0;\n"),
    ("      gen_run_q <= run_q && warm_q;\n",
     "      gen_run_q <= (run_q && warm_q) || (gen_run_q && run_late_q);\n      run_late_q <= run_q;\n"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"break_stop_status_late.py: {old.strip()!r} was found {count} times in {path}, expected once")
    text = text.replace(old, new)

open(path, "w").write(text)
print(f"Broken copy: {path} clears gen_run_q one cycle after the run bit's first cycle at 0, so STATUS[0] reads 0 from the sixth line cycle after the hand-over and the outputs are zero from the seventh edge")
