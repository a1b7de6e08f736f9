"""Drops bit 15 of the active PTR_PERIOD where the overlay reads it"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_overlay_period.py SOURCES")

path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
count = text.count("pointer_cfg.period")
if count != 3:
    sys.exit(f"break_overlay_period.py: pointer_cfg.period was found {count} times in {path}, expected three")

text = text.replace("pointer_cfg.period", "{1'b0, pointer_cfg.period[14:0]}")
open(path, "w").write(text)
print(f"Broken copy: {path} reads the active PTR_PERIOD with bit 15 held at 0")
