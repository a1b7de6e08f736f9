"""Leaves the data state on a time-out without waiting for the hold register, so no closing header is sent"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_timeout_hold.py SOURCES")

path = f"{sys.argv[1]}/rtl/cfg_port.sv"
text = open(path).read()
old = ("            if (!pass) begin\n"
       "              state_q <= S_STATUS;\n"
       "            end else if (hold_free) begin\n"
       "              state_q <= S_WAIT;\n"
       "            end\n")
new = ("            if (!pass) begin\n"
       "              state_q <= S_STATUS;\n"
       "            end else begin\n"
       "              state_q <= S_WAIT;\n"
       "            end\n")
count = text.count(old)
if count != 1:
    sys.exit(f"break_timeout_hold.py: the expiry branch was found {count} times in {path}, expected once")

open(path, "w").write(text.replace(old, new))
print(f"Broken copy: {path} goes to its wait state on a time-out while the hold register is busy, so the packet is never closed")
