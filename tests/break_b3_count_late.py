"""B3 error counter of the base revision one line cycle late"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_b3_count_late.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()

# B3 counter's event
old = '  assign b3_event = gen_run & b3_column_error;\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_b3_count_late.py: {count} matches for the B3 counter's event in {path}, expected 1")
text = text.replace(old, "  logic b3_event_late;\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) b3_event_late <= 1'b0;\n    else b3_event_late <= gen_run & b3_column_error;\n  end\n  assign b3_event = b3_event_late;\n")

open(path, "w").write(text)
print("Broken copy: overlay.sv counts B3 errors through one more flop, a line cycle late")
