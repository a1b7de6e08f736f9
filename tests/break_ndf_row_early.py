"""Moves J1 one row early after an NDF to a value from 87 to 521"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_ndf_row_early.py SOURCES")

path = f"{sys.argv[1]}/rtl/frame_seq.sv"
text = open(path).read()
line = "ndf_match <= ndf_armed & (offset_plus == ndf_target);"
count = text.count(line)
if count != 1:
    sys.exit(f"break_ndf_row_early.py: the NDF target compare was found {count} times in {path}, expected once")

# Values of 522 and above are left alone, since the pointer run's NDF to 700
# would fail the copy anyway.
text = text.replace(line, "ndf_match <= ndf_armed & (offset_plus == "
                    "((ndf_target >= 10'd87 && ndf_target <= 10'd521) ? ndf_target - 10'd87 : ndf_target));")
open(path, "w").write(text)
print(f"Broken copy: {path} compares the NDF target one row early for values 87 to 521")
