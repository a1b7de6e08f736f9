"""Writes a copy of the ECO revision's DEF with marker[0] moved 1,000 um west of the die's east end, on the south edge,
and the first met4 wire of a signal net on met5."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width = int(die.group(3))
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

pin = re.compile(r"(- marker\[0\] \+ NET marker\[0\].*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) N ;)", re.S)
match = pin.search(text)
if not match or int(match.group(3)) > units:
    sys.exit(f"could not break {source}: no marker[0] pin on the south edge")
x = die_width - 1000 * units
text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]

nets = text.index("\nNETS ")
segment = text.find(" NEW met4 (", nets)
if segment < 0:
    sys.exit(f"could not break {source}: no met4 wire among the signal nets")
name = text[text.rindex("\n    - ", nets, segment):].split()[1]
text = text[:segment] + " NEW met5 (" + text[segment + len(" NEW met4 ("):]
print(f"Broken: marker[0] at x {x / units:.2f} um, a met4 wire of {name} on met5")
open(target, "w").write(text)
