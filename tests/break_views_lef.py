"""Writes a copy of the LEF abstract with pins moved, restacked and dropped ("pins") or a wider macro ("size")."""

import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
size = re.search(r"^(\s*SIZE )([\d.]+) BY ([\d.]+) ;", text, re.M)
width, height = float(size.group(2)), float(size.group(3))
changes = 0


def pin_block(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"could not break {source}: no pin {name}")
    return match


def edit_pin(name, edit):
    global text, changes
    match = pin_block(name)
    text = text[:match.start()] + edit(match.group(0)) + text[match.end():]
    changes += 1


def rect(block, move):
    def replace(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return "RECT  " + " ".join(f"{value:.3f}" for value in move(x0, y0, x1, y1)) + " ;"
    return re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", replace, block)


if kind == "pins":
    # Along its own edge: up the east edge, or east along the south edge
    def along(x0, y0, x1, y1):
        if abs(x1 - width) < 1e-6:
            return x0, y0 + 10, x1, y1 + 10
        return x0 + 10, y0, x1 + 10, y1
    edit_pin("marker[0]", lambda block: rect(block, along))
    edit_pin("serdes_data[5]", lambda block: block.replace("LAYER met2 ;", "LAYER met3 ;"))
    edit_pin("cfg_in_valid", lambda block: rect(block, lambda x0, y0, x1, y1: (x0, height - (y1 - y0), x1, height)))
    edit_pin("VGND", lambda block: "")
    wanted = 4
elif kind == "size":
    text = text[:size.start()] + f"{size.group(1)}{width + 0.46:.3f} BY {height:.3f} ;" + text[size.end():]
    changes, wanted = 1, 1
else:
    sys.exit(f"unknown kind {kind}")

if changes != wanted:
    sys.exit(f"could not break {source}: {changes} of {wanted} changes made")
open(target, "w").write(text)
