#!/usr/bin/env python3
"""Scratch layout for routing a metal fix with every other net held.

The router reroutes neighbours of the nets that it routes, clock trunks
included, and takes no list of nets to leave alone. Special nets it never
touches. So each held net becomes a special net whose wiring is the same
metal as rectangles and vias, and the changed nets lose their wiring. Metal
fill is left out here, and cleared around the new wiring afterwards.

Also splices the changed nets' new wiring back into the patched layout
(--splice), with the fill that now lies too near it removed.
"""

import argparse
import re
import sys

# Regular widths and the spacing kept from fill, in DEF units (nm here)
WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
FILL_GAP = {"li1": 170, "met1": 200, "met2": 200, "met3": 400, "met4": 400, "met5": 1600}


def sections(lines):
    """Start and end line of each top-level section."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|FILLS|NONDEFAULTRULES)\s+\d+", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (NETS|SPECIALNETS|FILLS|NONDEFAULTRULES)", line)
        if match:
            found[match.group(1)][1] = index
    return found


def statements(lines, start, end):
    """The statements of a section, each as its list of lines."""
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        raise ValueError("a statement of the section does not end")


def net_name(statement):
    return statement[0].split()[1].replace("\\", "")


def rules(lines, found):
    """Widths of each non-default rule by layer."""
    widths = {}
    if "NONDEFAULTRULES" not in found:
        return widths
    name = None
    start, end = found["NONDEFAULTRULES"]
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            widths[name] = {}
        match = re.match(r"\s*\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", line)
        if match and name:
            widths[name][match.group(1)] = int(match.group(2))
    return widths


def geometry(statement, widths):
    """Rectangles and vias of a regular net's wiring."""
    text = " ".join(line.strip() for line in statement)
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
    rule_widths = widths.get(rule.group(1), {}) if rule else {}
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s+(.*?)(?=\s\+\s*[A-Z]|\s*;\s*$)", text)
    rects = []
    vias = []
    if not match:
        return rects, vias
    for part in re.split(r"\bNEW\b", match.group(2)):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens
        width = WIDTH[layer] if taper or layer not in rule_widths else rule_widths[layer]
        points = []
        position = 1
        rect = None
        via = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if rect == "pending":
                    rect = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    points.append((x, y, extension))
                position = close + 1
                continue
            if token == "RECT":
                rect = "pending"
            elif token in ("TAPER", "VIRTUAL"):
                pass
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 1
            else:
                via = token
            position += 1
        if isinstance(rect, list):
            x, y, _ = points[0]
            rects.append((layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
            continue
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rects.append((layer, low, y1 - half, high, y1 + half))
            else:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rects.append((layer, x1 - half, low, x1 + half, high))
        if via:
            x, y, _ = points[-1]
            vias.append((layer, via, x, y))
    return rects, vias


def unrouted(statement):
    """The net's statement without its wiring."""
    text = "\n".join(line.rstrip() for line in statement)
    text = re.sub(r"\n\s*\+\s*(ROUTED|FIXED|COVER)\b.*?(?=\n\s*\+\s*[A-Z]|\s*;\s*$)", "", text, flags=re.S)
    if not text.rstrip().endswith(";"):
        text = text.rstrip() + " ;"
    return text.split("\n")


def special(statement, widths):
    """A held net as a special net of rectangles and vias."""
    rects, vias = geometry(statement, widths)
    head = [re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", line) for line in unrouted(statement)]
    head[-1] = head[-1].rstrip().rstrip(";").rstrip()
    body = []
    for layer, x1, y1, x2, y2 in rects:
        # The reader refuses a rectangle whose sides are both odd; one
        # manufacturing grid step more of obstacle costs nothing.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += 5
        body.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if vias:
        first = True
        for layer, via, x, y in vias:
            keyword = "+ ROUTED" if first else "NEW"
            body.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
            first = False
    return head + body + ["      ;"]


def hold(args):
    lines = open(args.layout).read().split("\n")
    found = sections(lines)
    changed = {name.replace("\\", "") for name in open(args.changed).read().split()}
    widths = rules(lines, found)
    start, end = found["NETS"]
    regular = []
    held = []
    seen = set()
    for statement in statements(lines, start, end):
        name = net_name(statement)
        if name in changed:
            regular.append(unrouted(statement))
            seen.add(name)
        else:
            held.append(special(statement, widths))
    missing = changed - seen
    if missing:
        print(f"Hold: FAIL changed nets missing from the layout: {sorted(missing)[:5]}")
        sys.exit(1)
    special_start, special_end = found["SPECIALNETS"]
    count = int(lines[special_start].split()[1]) + len(held)
    result = []
    for index, line in enumerate(lines[:start]):
        if "FILLS" in found and found["FILLS"][0] <= index <= found["FILLS"][1]:
            continue
        if index == special_start:
            result.append(f"SPECIALNETS {count} ;")
            continue
        if index == special_end:
            for statement in held:
                result.extend(statement)
            result.append(line)
            continue
        result.append(line)
    result.append(f"NETS {len(regular)} ;")
    for statement in regular:
        result.extend(statement)
    result.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(result))
    print(f"Hold: {len(held)} nets held as special nets, {len(regular)} to route")


def overlaps(rect, fill, gap):
    layer, x1, y1, x2, y2 = rect
    return x1 - gap < fill[2] and fill[0] < x2 + gap and y1 - gap < fill[3] and fill[1] < y2 + gap


def splice(args):
    lines = open(args.layout).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    changed = {name.replace("\\", "") for name in open(args.changed).read().split()}
    found = sections(lines)
    routed_found = sections(routed_lines)
    widths = rules(routed_lines, routed_found)
    start, end = routed_found["NETS"]
    new_wiring = {}
    rects = []
    for statement in statements(routed_lines, start, end):
        name = net_name(statement)
        if name in changed:
            new_wiring[name] = statement
            net_rects, net_vias = geometry(statement, widths)
            rects.extend(net_rects)
            # A net that the fix leaves with its driver alone, such as an old
            # register input moved to new logic, has nothing to route
            pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(statement).split("+")[0])
            if not net_rects and not net_vias and len(pins) > 1:
                print(f"Splice: FAIL net {name} has no wiring after the route")
                sys.exit(1)
    missing = changed - set(new_wiring)
    if missing:
        print(f"Splice: FAIL changed nets not in the routed layout: {sorted(missing)[:5]}")
        sys.exit(1)

    # Fill near the new wiring goes
    removed = 0
    result = []
    fill_start, fill_end = found.get("FILLS", (None, None))
    layer = None
    by_layer = {}
    for rect in rects:
        by_layer.setdefault(rect[0], []).append(rect)
    net_start, net_end = found["NETS"]
    index = 0
    while index < len(lines):
        line = lines[index]
        if fill_start is not None and fill_start < index < fill_end:
            match = re.match(r"\s*-\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and layer in by_layer:
                fill = [int(value) for value in match.groups()]
                if any(overlaps(rect, fill, FILL_GAP[layer]) for rect in by_layer[layer]):
                    removed += 1
                    index += 1
                    continue
            result.append(line)
            index += 1
            continue
        if net_start < index < net_end and re.match(r"\s*-\s+(\S+)", line):
            name = line.split()[1].replace("\\", "")
            statement = []
            while True:
                statement.append(lines[index])
                if lines[index].rstrip().endswith(";"):
                    break
                index += 1
            index += 1
            result.extend(new_wiring[name] if name in changed else statement)
            continue
        result.append(line)
        index += 1
    # The fill count in the section's head
    text = "\n".join(result)
    if fill_start is not None:
        count = int(lines[fill_start].split()[1]) - removed
        text = re.sub(r"^FILLS\s+\d+\s*;", f"FILLS {count} ;", text, count=1, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"Splice: {len(new_wiring)} nets take their new wiring, {removed} fill shapes near it removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--layout", required=True, help="DEF with the fix connected")
    parser.add_argument("--changed", required=True, help="file of changed net names")
    parser.add_argument("--routed", help="the routed scratch DEF (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.mode == "hold" else splice(args)


if __name__ == "__main__":
    main()
