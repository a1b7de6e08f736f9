"""Writes a broken copy of a placed DEF: TB1 at R0 and marker[0] moved to the north edge, or the core made taller."""

import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width, die_height = int(die.group(3)), int(die.group(4))

if kind == "pins":
    macro = re.compile(r"^(\s*- u_tb1\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )(?:FN|FS|S) ;", re.M)
    text, macros = macro.subn(r"\1N ;", text)

    pin = re.compile(r"(- marker\[0\] \+ NET marker\[0\].*?\( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( )\d+ \d+( \) )N ;", re.S)
    match = pin.search(text)
    pins = 0
    if match:
        y = die_height - int(match.group(2))
        text = text[:match.start()] + f"{match.group(1)}{die_width // 2 + 100000} {y}{match.group(3)}N ;" + text[match.end():]
        pins = 1

    if macros != 1 or pins != 1:
        sys.exit(f"could not break {source}: {macros} macros and {pins} pins changed")

# The core and die grow by 5% of the core's rows at the top, so the core is
# taller than both its aspect and the stack of bands and macros need.
elif kind == "aspect":
    row = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (DO .*;)\n", re.M)
    rows = [match.groups() for match in row.finditer(text)]
    heights = sorted({int(fields[3]) for fields in rows})
    pitch = heights[-1] - heights[-2]
    added = -(-len(heights) // 20)
    new_rows = []
    for step in range(1, added + 1):
        pattern = heights[-1] if step % 2 == 0 else heights[-2]
        for name, site, x, y, orientation, repeat in rows:
            if int(y) == pattern:
                new_rows.append(f"ROW {name}_added_{step} {site} {x} {heights[-1] + step * pitch} {orientation} {repeat}\n")
    last = list(row.finditer(text))[-1]
    text = text[:last.end()] + "".join(new_rows) + text[last.end():]
    text = text[:die.start(4)] + str(die_height + added * pitch) + text[die.end(4):]

    # North pins follow the die's edge.
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.M | re.S)
    placed = re.compile(r"(\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) \w+)")
    moved = placed.sub(lambda match: match.group(1) + str(int(match.group(2)) + added * pitch) + match.group(3)
                       if int(match.group(2)) > die_height - 10 * pitch else match.group(0), pins.group(0))
    text = text[:pins.start()] + moved + text[pins.end():]
    print(f"{added} rows added above the core's {len(heights)}")

else:
    sys.exit(f"unknown kind {kind}")

open(target, "w").write(text)
