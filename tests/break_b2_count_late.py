"""B2 error counter of the base revision one line cycle late"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_b2_count_late.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()

# B2 counter's event
old = '  assign b2_event = count_frame & b2_error;\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_b2_count_late.py: {count} matches for the B2 counter's event in {path}, expected 1")
text = text.replace(old, "  logic b2_event_late;\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) b2_event_late <= 1'b0;\n    else b2_event_late <= count_frame & b2_error;\n  end\n  assign b2_event = b2_event_late;\n")

open(path, "w").write(text)
print("Broken copy: overlay.sv counts B2 errors through one more flop, a line cycle late")
