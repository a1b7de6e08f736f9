"""Decodes shadow register writes on address bits 7:0, so a write at 0x0110 lands on PTR_VALUE"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_register_decode.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
old = "    end else if (reg_write) begin\n      case (address_q)\n"
new = "    end else if (reg_write) begin\n      case ({8'h00, address_q[7:0]})\n"
count = text.count(old)
if count != 1:
    sys.exit(f"break_register_decode.py: the shadow write decode was found {count} times in {path}, expected once")

open(path, "w").write(text.replace(old, new))
print(f"Broken copy: {path} decodes shadow register writes on address bits 7:0")
