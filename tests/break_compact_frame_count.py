"""The compact derivative's frame_seq.sv without its FRAME_COUNT mend, as in release 1.7"""

import sys

from mend_hunks import undo

if len(sys.argv) != 2:
    sys.exit("usage: break_compact_frame_count.py SOURCES")

# The metal fix's frame_seq.sv comes back, with its pointer load on run_request
path, _ = undo("break_compact_frame_count.py", "eco/compact/rtl.patch", sys.argv[1], "frame_seq.sv", "frame_count <=")
print(f"Broken copy: {path} counts frames as release 1.7 did (its hunk of eco/compact/rtl.patch on the count reversed), so FRAME_COUNT counts a frame from its word 1")
