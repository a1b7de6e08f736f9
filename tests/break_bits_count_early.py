"""Bit-error counter of the base revision one line cycle early"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_bits_count_early.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()

# Counter outputs
old = "    assign count_values[c] = count_q;\n"
count = text.count(old)
if count != 1:
    sys.exit(f"break_bits_count_early.py: {count} matches for the counter outputs in {path}, expected 1")
text = text.replace(old, "    assign count_values[c] = (c == 3 && count_events[c] && !starting) ? count_q + 32'd1 : count_q;\n")

open(path, "w").write(text)
print("Broken copy: overlay.sv shows the bit-error counter's next count in its event's cycle, a line cycle early")
