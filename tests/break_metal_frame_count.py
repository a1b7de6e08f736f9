"""The metal fix's frame_seq.sv without its FRAME_COUNT mend, as in release 1.7"""

import sys

from mend_hunks import undo

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_frame_count.py SOURCES")

path, count = undo("break_metal_frame_count.py", "eco/metal/rtl.patch", sys.argv[1], "frame_seq.sv")
print(f"Broken copy: {path} with the metal fix's mend undone ({count} of the hunks of eco/metal/rtl.patch reversed), so FRAME_COUNT counts a frame from its word 1")
