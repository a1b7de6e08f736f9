"""The metal fix's frame_seq.sv with release 1.10's FRAME_COUNT, which counts a frame from its word 1"""

import sys

from mend_hunks import replace

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_frame_count.py SOURCES")

# The pointer and FRAME_COUNT mends share a hunk of eco/metal/rtl.patch, so
# only the count's conditions go back
mended = ("      if (run_request && !gen_run) begin\n"
          "        frame_count <= 32'd1;\n"
          "      end else if (gen_run && run_request && frame_end) begin\n")
late = ("      if (starting) begin\n"
        "        frame_count <= 32'd1;\n"
        "      end else if (frame_start) begin\n")
path = replace("break_metal_frame_count.py", sys.argv[1], "frame_seq.sv", mended, late)
print(f"Broken copy: {path} counts frames as release 1.10 did, on the start and on each frame_start, so FRAME_COUNT counts a frame from its word 1")
