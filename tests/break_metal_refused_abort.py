"""The metal fix's cfg_port.sv without its ABORTED mend, as in release 1.7"""

import sys

from mend_hunks import undo

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_refused_abort.py SOURCES")

path, _ = undo("break_metal_refused_abort.py", "eco/metal/rtl.patch", sys.argv[1], "cfg_port.sv")
print(f"Broken copy: {path} ends a refused packet as release 1.7 did (its hunks of eco/metal/rtl.patch reversed), so a line reset leaves a BAD_TARGET or BAD_RANGE packet's code")
