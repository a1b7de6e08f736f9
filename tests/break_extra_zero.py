"""Takes PTR_EXTRA 0 as 65,536 past the first slot of a schedule"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_extra_zero.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
line = "nth_last <= (pointer_cfg.extra == 16'd0) ? 16'd0 : pointer_cfg.extra - 16'd1;"
count = text.count(line)
if count != 1:
    sys.exit(f"break_extra_zero.py: the Nth slot's counter limit was found {count} times in {path}, expected once")

text = text.replace(line, "nth_last <= pointer_cfg.extra - 16'd1;")
open(path, "w").write(text)
print(f"Broken copy: {path} counts 65,536 slots to the Nth for PTR_EXTRA 0")
