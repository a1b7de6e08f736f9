"""B1 error counter of the base revision one line cycle late"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_b1_count_late.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()

# B1 counter's event
old = '  assign b1_event = count_frame & b1_error;\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_b1_count_late.py: {count} matches for the B1 counter's event in {path}, expected 1")
text = text.replace(old, "  logic b1_event_late;\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) b1_event_late <= 1'b0;\n    else b1_event_late <= count_frame & b1_error;\n  end\n  assign b1_event = b1_event_late;\n")

open(path, "w").write(text)
print("Broken copy: overlay.sv counts B1 errors through one more flop, a line cycle late")
