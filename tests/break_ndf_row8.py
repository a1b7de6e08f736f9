"""Arms the NDF target at the end of row 8 instead of row 2"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_ndf_row8.py SOURCES")

path = f"{sys.argv[1]}/rtl/frame_seq.sv"
text = open(path).read()
line = "if (last_group && last_column && row == 4'd2) begin"
count = text.count(line)
if count != 1:
    sys.exit(f"break_ndf_row8.py: the NDF arming condition was found {count} times in {path}, expected once")

text = text.replace(line, "if (last_group && last_column && row == 4'd8) begin")
open(path, "w").write(text)
print(f"Broken copy: {path} arms the NDF target at the end of row 8, so J1 for a value below 522 moves a frame late")
