"""Writes a broken copy of the timing views and of the views SDC."""

import re
import shutil
import sys
from pathlib import Path

DESIGN = "semeru_jtg"
source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)


def liberty(corner):
    return (source / f"{DESIGN}.{corner}.lib").read_text()


def pin_span(text, name):
    start = text.index(f'pin("{name}")')
    following = re.compile(r'^\s*(pin|bus)\(', re.M).search(text, start + 1)
    return start, following.start() if following else len(text)


# Slow view: serdes_data[92] 30 ps later on every delay table
slow = liberty("ss_100C_1v60")
start, end = pin_span(slow, "serdes_data[92]")


def later(match):
    values = match.group(2)
    shifted = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.03:.5f}", values)
    return match.group(1) + shifted


block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", later, slow[start:end])
if block == slow[start:end]:
    sys.exit("could not shift serdes_data[92] in the slow view")
(target / f"{DESIGN}.ss_100C_1v60.lib").write_text(slow[:start] + block + slow[end:])

# Typical view: no timing groups on the marker pins
typical = liberty("tt_025C_1v80")
removed = 0
for bit in range(16):
    start, end = pin_span(typical, f"marker[{bit}]")
    pin = typical[start:end]
    while "timing()" in pin:
        opening = pin.index("timing()")
        depth, index = 0, pin.index("{", opening)
        while True:
            depth += {"{": 1, "}": -1}.get(pin[index], 0)
            index += 1
            if depth == 0:
                break
        pin = pin[:opening] + pin[index:]
        removed += 1
    typical = typical[:start] + pin + typical[end:]
if removed < 16:
    sys.exit(f"could not strip the marker arcs: {removed} removed")
(target / f"{DESIGN}.tt_025C_1v80.lib").write_text(typical)

# Fast view: the slow view's figures with the fast view's name and conditions
fast = liberty("ff_n40C_1v95")
swapped = slow.replace(f"{DESIGN}_ss_100C_1v60", f"{DESIGN}_ff_n40C_1v95")
for field in ("nom_temperature", "nom_voltage"):
    wanted = re.search(rf"{field} : [^;]+;", fast).group(0)
    swapped = re.sub(rf"{field} : [^;]+;", wanted, swapped, count=1)
swapped = re.sub(r'voltage_map\("VPWR", [\d.]+\)', re.search(r'voltage_map\("VPWR", [\d.]+\)', fast).group(0), swapped)
(target / f"{DESIGN}.ff_n40C_1v95.lib").write_text(swapped)

# Views SDC with a driving cell from the slow library
shutil.copy(source / f"{DESIGN}.func.sdc", target / f"{DESIGN}.func.sdc")
sdc = (source / f"{DESIGN}.views.sdc").read_text()
driver = ("set_driving_cell -library sky130_fd_sc_hd__ss_100C_1v60 -lib_cell sky130_fd_sc_hd__buf_4 "
          "-pin {X} [get_ports {line_clk}]\n")
(target / f"{DESIGN}.views.sdc").write_text(sdc + driver)
