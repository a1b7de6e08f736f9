#!/usr/bin/env python3
"""Spares beside the router's faults on the changed nets.

Reads the router's violation report, the changed nets and the spares that
the fix used (name, master, x, y in um). Prints each used spare within
10 um of a violation that names a changed net, and fails if such a
violation has no spare near it.
"""

import re
import sys

report, changed_file, used_file = sys.argv[1:4]
changed = {name.replace("\\", "") for name in open(changed_file).read().split()}
spares = []
for line in open(used_file):
    words = line.split()
    if len(words) >= 4:
        spares.append((words[0], float(words[2]), float(words[3])))

faults = []
sources = []
for line in open(report):
    match = re.search(r"srcs:(.*)", line)
    if match:
        sources = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", match.group(1))]
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match and any(name in changed for name in sources):
        faults.append([float(value) for value in match.groups()])

near = set()
for x0, y0, x1, y1 in faults:
    found = [name for name, x, y in spares if x0 - 10 <= x <= x1 + 10 and y0 - 10 <= y <= y1 + 10]
    if not found:
        print(f"no spare near the fault at ({x0}, {y0})", file=sys.stderr)
        sys.exit(1)
    near.update(found)
print("\n".join(sorted(near)))
