"""Drops address bits 15:9 from the memory range check, so address 0x0205 reaches word 5"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_range_high.py SOURCES")

path = f"{sys.argv[1]}/rtl/cfg_port.sv"
text = open(path).read()
old = "assign bad_range = memory && ((address[15:9] != 7'd0) || (last_word > 10'd511));"
new = "assign bad_range = memory && (last_word > 10'd511);"
count = text.count(old)
if count != 1:
    sys.exit(f"break_range_high.py: the range check was found {count} times in {path}, expected once")

open(path, "w").write(text.replace(old, new))
print(f"Broken copy: {path} checks a memory packet's range on address bits 8:0 alone")
