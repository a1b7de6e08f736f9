"""Writes a copy of the constraints folder with both clock periods of the functional mode cut to a tenth."""

import re
import shutil
import sys

source, copy = sys.argv[1:3]
shutil.copytree(source, copy, dirs_exist_ok=True)

path = f"{copy}/func.sdc"
with open(path) as file:
    text = file.read()
for clock in ("line", "ctrl"):
    pattern = rf"^(\s*)set {clock}_period ([0-9.]+)$"
    matches = re.findall(pattern, text, re.MULTILINE)
    if len(matches) != 1:
        sys.exit(f"{path}: {len(matches)} lines 'set {clock}_period', expected one")
    period = float(matches[0][1])
    text = re.sub(pattern, rf"\g<1>set {clock}_period {period / 10:g}", text, flags=re.MULTILINE)
    print(f"Broken: {clock}_clk period {period:g} ns, in the copy {period / 10:g} ns")
with open(path, "w") as file:
    file.write(text)
