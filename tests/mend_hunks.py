"""Undoes a mend in one file of a source copy, by reversing a patch's hunks or by replacing a text, for the broken copies"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def hunks(patch, name):
    """Old and new text of every hunk of the patch on rtl/NAME"""
    found = []
    current = None
    old = new = None
    for line in open(ROOT / patch).read().splitlines(keepends=True):
        if line.startswith("+++ "):
            current = line[4:].split("\t")[0].strip()
        elif line.startswith("--- "):
            continue
        elif line.startswith("@@"):
            if current == f"b/rtl/{name}":
                old, new = [], []
                found.append((old, new))
            else:
                old = new = None
        elif old is not None and line[:1] in (" ", "-", "+"):
            if line[0] != "+":
                old.append(line[1:])
            if line[0] != "-":
                new.append(line[1:])
    return [("".join(o), "".join(n)) for o, n in found]


def undo(script, patch, root, name, containing=""):
    """Puts back the text that the patch replaced in ROOT/rtl/NAME, in every
    hunk whose new text holds `containing`"""
    path = f"{root}/rtl/{name}"
    text = open(path).read()
    edits = [(old, new) for old, new in hunks(patch, name) if containing in new]
    if not edits:
        sys.exit(f"{script}: {patch} has no hunk on rtl/{name} that holds {containing!r}")
    for old, new in edits:
        count = text.count(new)
        if count != 1:
            sys.exit(f"{script}: a hunk of {patch} was found {count} times in {path}, expected once")
        text = text.replace(new, old)
    open(path, "w").write(text)
    return path, len(edits)


def replace(script, root, name, old, new):
    """Puts NEW in place of OLD in ROOT/rtl/NAME, which must hold OLD once"""
    path = f"{root}/rtl/{name}"
    text = open(path).read()
    count = text.count(old)
    if count != 1:
        sys.exit(f"{script}: the text to break was found {count} times in {path}, expected once")
    open(path, "w").write(text.replace(old, new))
    return path
