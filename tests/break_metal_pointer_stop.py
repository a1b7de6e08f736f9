"""The metal fix's frame_seq.sv without its POINTER mend, as in release 1.8"""

import sys

from mend_hunks import undo

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_pointer_stop.py SOURCES")

# The port hunk stays, since the top drives run_request
path, _ = undo("break_metal_pointer_stop.py", "eco/metal/rtl.patch", sys.argv[1], "frame_seq.sv",
               "gen_run && run_request && frame_end")
print(f"Broken copy: {path} loads the next frame's POINTER on a frame's last word while gen_run is high (its pointer hunk of eco/metal/rtl.patch reversed), also when a stop keeps that frame from starting")
