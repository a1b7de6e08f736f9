"""Applies the alternate polarity in pointer modes 2 and 3 only"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_alternate_modes.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
term = "(pointer_cfg.alternate & odd_slot_now & mode_periodic)"
count = text.count(term)
if count != 1:
    sys.exit(f"break_alternate_modes.py: the alternate term was found {count} times in {path}, expected once")

text = text.replace(term, "(pointer_cfg.alternate & odd_slot_now & ((mode == 3'd2) | (mode == 3'd3)))")
open(path, "w").write(text)
print(f"Broken copy: {path} flips odd slots in modes 2 and 3 only, not in modes 4 and 5")
