"""Writes a copy of a placed DEF with TB1 at R0 and marker[0] moved to the north edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width, die_height = int(die.group(3)), int(die.group(4))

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
open(target, "w").write(text)
