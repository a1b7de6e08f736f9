"""Drops bit 15 of the active BIT_LIMIT where the overlay compares it"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_bit_limit.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
line = "assign bit_reached = (error_cfg.bit_limit != 16'd0) & (bit_made == error_cfg.bit_limit);"
count = text.count(line)
if count != 1:
    sys.exit(f"break_bit_limit.py: the bit-error limit compare was found {count} times in {path}, expected once")

low = "{1'b0, error_cfg.bit_limit[14:0]}"
text = text.replace(line, f"assign bit_reached = ({low} != 16'd0) & (bit_made == {low});")
open(path, "w").write(text)
print(f"Broken copy: {path} compares the bit-error limit with bit 15 held at 0")
