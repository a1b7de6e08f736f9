"""Writes a copy of the SRAM macro's netlist whose capture flop never takes a 1 from D."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Gates of the flop's input stage to ground, so the master only ever passes a 0
start = text.index(".subckt sky130_fd_bd_sram__openram_dff ")
end = text.index(".ends", start)
flop, count = re.subn(r"^(X10(?:09|10) \S+) D ", r"\1 GND ", text[start:end], flags=re.M)
if count != 2:
    sys.exit(f"found {count} input transistors in the capture flop, expected 2")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + flop + text[end:])
