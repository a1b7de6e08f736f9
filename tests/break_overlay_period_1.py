"""Takes PTR_PERIOD 1 as written where the overlay reads the period"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_overlay_period_1.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
line = "assign period_last = (pointer_cfg.period < 16'd4) ? 16'd3 : pointer_cfg.period - 16'd1;"
count = text.count(line)
if count != 1:
    sys.exit(f"break_overlay_period_1.py: the period's last frame was found {count} times in {path}, expected once")

text = text.replace(line, "assign period_last = (pointer_cfg.period < 16'd4 && pointer_cfg.period != 16'd1) ? 16'd3 : pointer_cfg.period - 16'd1;")
open(path, "w").write(text)
print(f"Broken copy: {path} takes PTR_PERIOD 1 as a period of 1 frames")
