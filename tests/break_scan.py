"""Writes a copy of a placed DEF in which chain 0 and chain 15 swap the scan inputs of two flops."""

import re
import sys

source, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]

flops = {}
for line in open(chains):
    if line.startswith("#"):
        continue
    chain, position, clock, name = line.split()
    if position == "5":
        flops[int(chain)] = re.sub(r"([\[\]])", r"\\\1", name)

text = open(source).read()
first = f"( {flops[0]} SCD )"
second = f"( {flops[15]} SCD )"
if text.count(first) != 1 or text.count(second) != 1:
    sys.exit(f"could not break {source}: the scan inputs of {flops[0]} and {flops[15]} are not found once each")
text = text.replace(first, "\0").replace(second, first).replace("\0", second)
open(target, "w").write(text)
