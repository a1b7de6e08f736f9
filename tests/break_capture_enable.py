"""Ties the SRAM wrapper's port 0 capture enable to a constant, 1 (capture at every edge) unless 0 is given"""

import pathlib
import re
import sys

if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["0"], ["1"]):
    sys.exit("usage: break_capture_enable.py SOURCE_ROOT [0|1]")

value = sys.argv[2] if len(sys.argv) == 3 else "1"
path = pathlib.Path(sys.argv[1]) / "rtl" / "sram_512x32.sv"
text = path.read_text()
pattern = r"(// Port 0 capture\n\s*always_ff @\(posedge clk\) begin\n\s*if \()p0_read_q(\) begin\n\s*p0_rdata <= macro_dout0;)"
broken, count = re.subn(pattern, rf"\g<1>1'b{value}\g<2>", text)
if count != 1:
    sys.exit(f"break_capture_enable.py: the port 0 capture was found {count} times in {path}, expected once")

path.write_text(broken)
print(f"Broken copy: {path} captures port 0 with its enable stuck at {value}")
