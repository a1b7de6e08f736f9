"""The metal fix's frame_seq.sv with POINTER loaded on gen_run, as in release 1.8"""

import sys

from mend_hunks import replace

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_pointer_stop.py SOURCES")

# The pointer and FRAME_COUNT mends share a hunk of eco/metal/rtl.patch, so
# only the pointer's load goes back
load = "      end else if (gen_run && run_request && frame_end) begin\n        pointer <= next_pointer;\n"
path = replace("break_metal_pointer_stop.py", sys.argv[1], "frame_seq.sv", load,
               load.replace("gen_run && run_request && frame_end", "gen_run && frame_end"))
print(f"Broken copy: {path} loads the next frame's POINTER on a frame's last word while gen_run is high, also when a stop keeps that frame from starting")
