"""The compact derivative's frame_seq.sv with POINTER loaded on gen_run, as in release 1.8"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_compact_pointer_stop.py SOURCES")

path = f"{sys.argv[1]}/rtl/frame_seq.sv"
text = open(path).read()
old = "      end else if (gen_run && run_request && frame_end) begin\n        pointer <= next_pointer;\n"
count = text.count(old)
if count != 1:
    sys.exit(f"break_compact_pointer_stop.py: the pointer load was found {count} times in {path}, expected once")

text = text.replace(old, old.replace("gen_run && run_request && frame_end", "gen_run && frame_end"))
open(path, "w").write(text)
print(f"Broken copy: {path} loads the next frame's POINTER on a frame's last word while gen_run is high, also when a stop keeps that frame from starting")
