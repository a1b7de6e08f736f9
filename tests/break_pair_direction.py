"""Fixes the second adjustment of pointer mode 6 to a decrement"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_pair_direction.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
line = "extra_decrement_next = ~pointer_cfg.decrement;"
count = text.count(line)
if count != 1:
    sys.exit(f"break_pair_direction.py: mode 6's second polarity was found {count} times in {path}, expected once")

text = text.replace(line, "extra_decrement_next = 1'b1;")
open(path, "w").write(text)
print(f"Broken copy: {path} makes mode 6's second adjustment a decrement whatever PTR_CTRL[3] says")
