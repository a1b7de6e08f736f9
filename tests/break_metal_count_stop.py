"""The metal fix's frame_seq.sv with FRAME_COUNT counted on gen_run, as the compact derivative had it in release 1.8"""

import sys

from mend_hunks import replace

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_count_stop.py SOURCES")

count = "      end else if (gen_run && run_request && frame_end) begin\n        frame_count <= frame_count + 32'd1;\n"
path = replace("break_metal_count_stop.py", sys.argv[1], "frame_seq.sv", count,
               count.replace("gen_run && run_request && frame_end", "gen_run && frame_end"))
print(f"Broken copy: {path} counts the next frame on a frame's last word while gen_run is high, also when a stop keeps that frame from starting")
