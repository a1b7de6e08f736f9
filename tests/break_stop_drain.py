"""Holds gen_run high two line cycles after the run bit's gen_run_q falls"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_stop_drain.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
edits = [
    ("  logic        gen_run_q;\n",
     "  logic        gen_run_q;\n  logic [1:0]  drain_q;\n"),
    ("      gen_run_q <= 1'b0;\n",
     "      gen_run_q <= 1'b0;\n      drain_q <= '0;\n"),
    ("      gen_run_q <= run_q && warm_q;\n",
     "      gen_run_q <= run_q && warm_q;\n      drain_q <= {drain_q[0], gen_run_q};\n"),
    ("  assign gen_run = gen_run_q;\n",
     "  assign gen_run = gen_run_q || (|drain_q);\n"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"break_stop_drain.py: {old.strip()!r} was found {count} times in {path}, expected once")
    text = text.replace(old, new)

open(path, "w").write(text)
print(f"Broken copy: {path} keeps gen_run high two cycles longer at a stop, so the outputs are zero from the eighth line_clk edge after the hand-over, one past the bound")
