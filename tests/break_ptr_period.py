"""Drops bit 15 of PTR_PERIOD as the register bank stores it"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_ptr_period.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
line = "ADDR_PTR_PERIOD: pointer_shadow_q.period <= write_data[15:0];"
count = text.count(line)
if count != 1:
    sys.exit(f"break_ptr_period.py: the PTR_PERIOD write was found {count} times in {path}, expected once")

text = text.replace(line, "ADDR_PTR_PERIOD: pointer_shadow_q.period <= {1'b0, write_data[14:0]};")
open(path, "w").write(text)
print(f"Broken copy: {path} stores PTR_PERIOD with bit 15 held at 0")
