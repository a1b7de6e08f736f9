"""Drops FORWARD from the profile memory, so a playback read that meets a host write of its word takes the macro's own result"""

import pathlib
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_prf_forward.py SOURCE_ROOT")

path = pathlib.Path(sys.argv[1]) / "rtl" / "semeru_jtg.sv"
text = path.read_text()
broken, count = re.subn(r"sram_512x32 #\(\.FORWARD\(1'b1\)\) u_prf \(", "sram_512x32 u_prf (", text)
if count != 1:
    sys.exit(f"break_prf_forward.py: u_prf with FORWARD set was found {count} times in {path}, expected once")

path.write_text(broken)
print(f"Broken copy: {path} instantiates u_prf without FORWARD")
