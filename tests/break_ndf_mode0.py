"""Drops an NDF request in pointer mode 0"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_ndf_mode0.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
line = "assign ndf_ok = pointer_cfg.ndf_request & (pointer_cfg.ndf_value <= 10'(SPE_BYTES - 1));"
count = text.count(line)
if count != 1:
    sys.exit(f"break_ndf_mode0.py: the NDF request term was found {count} times in {path}, expected once")

text = text.replace(line, line[:-1] + " & (pointer_cfg.mode != 3'd0);")
open(path, "w").write(text)
print(f"Broken copy: {path} takes no NDF request in mode 0")
