"""Stops the line buffer's bypass one word short, so the second-newest word is read from its macro in the cycle that writes it"""

import pathlib
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_line_bypass.py SOURCE_ROOT")

path = pathlib.Path(sys.argv[1]) / "rtl" / "edge_placer.sv"
text = path.read_text()
broken, count = re.subn(r"assign newest_one = offset == 10'h201;", "assign newest_one = 1'b0;", text)
if count != 1:
    sys.exit(f"break_line_bypass.py: the second-newest word's bypass was found {count} times in {path}, expected once")

path.write_text(broken)
print(f"Broken copy: {path} takes only the newest pair from the write data flops, none at offset 0x201")
