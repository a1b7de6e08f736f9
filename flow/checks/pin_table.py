"""Pin and outline table of a DEF (DEF TABLE): the units, the die area and,
for each shape of each pin, the pin's direction, use, place and orientation
and the shape's layer and box, one line each, sorted. The compact derivative's committed table is this script's
output on release 1.4's final layout; check-fixed-pins compares the layout
with it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
if not die or not units or not pins_section:
    sys.exit(f"{source}: no DIEAREA, UNITS or PINS section")

lines = [f"units {units.group(1)}", "die " + " ".join(die.groups())]
head_pattern = re.compile(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)\s+\+ PORT\s")
shape_pattern = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)\s*$")
entries = [entry.strip() for entry in pins_section.group(2).split(";\n") if entry.strip()]
rows = []
for entry in entries:
    head = head_pattern.match(entry)
    shapes = shape_pattern.findall(entry)
    place = place_pattern.search(entry.rstrip(" ;"))
    rest = shape_pattern.sub("", place_pattern.sub("", head_pattern.sub("", entry.rstrip(" ;")) if head else entry))
    if not head or not shapes or not place or rest.strip():
        sys.exit(f"{source}: pin entry not understood: {entry[:120]}")
    name, direction, use = head.groups()
    x, y, orient = place.groups()
    rows += [f"pin {name} {direction} {use} at {x} {y} {orient} {layer} {' '.join(box)}"
             for layer, *box in shapes]
if len(entries) != int(pins_section.group(1)):
    sys.exit(f"{source}: {len(entries)} pins read, PINS says {pins_section.group(1)}")
lines += sorted(rows)
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
