"""Bit-error counter of the base revision one line cycle late"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_bits_count_late.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()

# Bit-error counter's event
old = '  assign bit_event = gen_run & bit_error;\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_bits_count_late.py: {count} matches for the bit-error counter's event in {path}, expected 1")
text = text.replace(old, "  logic bit_event_late;\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) bit_event_late <= 1'b0;\n    else bit_event_late <= gen_run & bit_error;\n  end\n  assign bit_event = bit_event_late;\n")

open(path, "w").write(text)
print("Broken copy: overlay.sv counts bit errors through one more flop, a line cycle late")
