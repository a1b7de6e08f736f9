"""Narrows phase_sum's sum of the tones and the profile to 26 bits"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_phase_sum.py SOURCES")

path = f"{sys.argv[1]}/rtl/phase_sum.sv"
text = open(path).read()
line = "localparam int SUM_BITS = 25 + $clog2(TONES + 2);"
count = text.count(line)
if count != 1:
    sys.exit(f"break_phase_sum.py: the sum's width was found {count} times in {path}, expected once")

text = text.replace(line, "localparam int SUM_BITS = 26;")
open(path, "w").write(text)
print(f"Broken copy: {path} sums the phase in 26 bits, which wrap at 2^25")
