#!/usr/bin/env python3
"""Clock power of semeru_jtg's registers and clock cells, from a sign-off run.

Reads the run's power/instances.tsv and activity/activity.tcl, and the final
netlist, and prints reStructuredText tables: registers by unit and by word,
with their clock power and the share of line-clock cycles in which their
clock pin rises and in which a bit of the word changes, and the clock cells
by class and by level below the clock port.
"""

import argparse
import collections
import re
import sys

LINE_HZ = 1e9 / 12.86
CLOCK_PORTS = ("line_clk", "ctrl_clk")
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl)")
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp|clkdlyinv)")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_instances(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(head, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = fields
    if not rows:
        sys.exit(f"power table: no instances in {path}")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as tcl:
        for line in tcl:
            if line.startswith("foreach"):
                break
            match = pattern.match(line)
            if not match:
                sys.exit(f"power table: unread line in {path}: {line.strip()}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        sys.exit(f"power table: no cells in {path}")
    return cells


def word_of(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    return name.split(".")[0]


def clock_levels(cells):
    """Level of each clock cell: the number of clock cells between it and the port."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if CLOCK_CELL.match(master):
            for pin in ("A", "CLK"):
                if pin in pins:
                    loads[pins[pin]].append(name)
    levels = {}
    roots = {port: port for port in CLOCK_PORTS}
    frontier = [(port, 0) for port in CLOCK_PORTS]
    while frontier:
        net, level = frontier.pop()
        for name in loads.get(net, []):
            if name in levels:
                continue
            levels[name] = level
            pins = cells[name][1]
            output = pins.get("X", pins.get("Y", pins.get("GCLK")))
            if output:
                roots[output] = roots[net]
                frontier.append((output, level + 1))
    return levels, roots


def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--words", type=int, default=40, help="largest register words to list")
    args = parser.parse_args()

    power = read_instances(args.instances)
    rates = read_activity(args.activity)
    cells = read_netlist(args.netlist)

    def rate(pin):
        if pin not in rates:
            sys.exit(f"power table: no activity for {pin}")
        return rates[pin]

    # Registers
    # A register draws full clock power where its clock pin rises in at least
    # nine cycles of ten of the clock that it comes from.
    levels, roots = clock_levels(cells)
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    words = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    full = 0
    registers = 0
    for name, (master, pins) in cells.items():
        if not REGISTER.match(master) or "CLK" not in pins:
            continue
        if name not in power:
            sys.exit(f"power table: {name} is not in {args.instances}")
        registers += 1
        internal = float(power[name]["internal_w"])
        clock_share = rate(f"{name}.CLK") / 2 / LINE_HZ
        change_share = rate(f"{name}.Q") / LINE_HZ if f"{name}.Q" in rates else 0.0
        root = roots.get(pins["CLK"])
        if root is None:
            sys.exit(f"power table: the clock of {name} comes from no clock port")
        free = clock_share >= 0.9 * rate(root) / 2 / LINE_HZ
        full += free
        unit = units[unit_of(name)]
        unit[0] += 1
        unit[1] += internal
        unit[2] += free
        unit[3] += clock_share
        word = words[word_of(name)]
        word[0] += 1
        word[1] += internal
        word[2] += clock_share
        word[3] = max(word[3], change_share)

    # Clock gates and their copies count with the unit whose name they carry
    gate_power = collections.defaultdict(float)
    for name, (master, pins) in cells.items():
        if "dlclkp" in master and name in power:
            gate_power[unit_of(name)] += float(power[name]["total_w"])

    print(f"{registers} registers, {full} of them clocked in nine cycles of ten or more\n")
    rows = []
    for unit, (count, internal, free, clock) in sorted(units.items(), key=lambda item: -item[1][1]):
        rows.append([unit, count, f"{internal * 1e3:.3f}", free, f"{clock / count:.3f}",
                     f"{gate_power.get(unit, 0.0) * 1e3:.3f}"])
    print(table(["Unit", "Registers", "Internal mW", "Full clock", "Clock share", "Gates mW"], rows))
    print()
    rows = []
    for word, (count, internal, clock, change) in sorted(words.items(), key=lambda item: -item[1][1])[:args.words]:
        rows.append([word, count, f"{internal * 1e3:.3f}", f"{clock / count:.3f}", f"{change:.4f}"])
    print(table(["Register word", "Bits", "Internal mW", "Clock share", "Largest bit change share"], rows))
    print()

    # Clock gates
    # Copies at the leaves carry their gate's name with a _leaf_N suffix, and
    # gates of one array share a row.
    gates = collections.defaultdict(lambda: [set(), 0, 0.0, 0.0])
    for name, (master, pins) in cells.items():
        if "sdlclkp" not in master and "dlclkp" not in master:
            continue
        gate = re.sub(r"_leaf_\d+$", "", name)
        row = gates[re.sub(r"\$_\d+$", "$_*", re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", gate)))]
        row[0].add(gate)
        row[1] += 1
        row[2] += rate(f"{name}.GCLK") / 2 / LINE_HZ
        row[3] += float(power[name]["total_w"]) if name in power else 0.0
    rows = [[gate, len(names), copies, f"{opened / copies:.3f}", f"{total * 1e3:.3f}"]
            for gate, (names, copies, opened, total) in sorted(gates.items())]
    print(table(["Clock gate", "Gates", "Cells", "Open share", "Power mW"], rows))
    print()

    # Clock cells
    classes = collections.defaultdict(lambda: [0, 0.0])
    for name, level in levels.items():
        master = cells[name][0].replace("sky130_fd_sc_hd__", "")
        entry = classes[(level, master)]
        entry[0] += 1
        entry[1] += float(power[name]["total_w"]) if name in power else 0.0
    rows = [[level, master, count, f"{total * 1e3:.3f}"]
            for (level, master), (count, total) in sorted(classes.items())]
    print(table(["Level", "Cell", "Count", "Power mW"], rows))
    print()
    totals = collections.defaultdict(lambda: [0, 0.0])
    for (level, master), (count, total) in classes.items():
        totals[master][0] += count
        totals[master][1] += total
    rows = [[master, count, f"{total * 1e3:.3f}"] for master, (count, total) in sorted(totals.items(), key=lambda item: -item[1][1])]
    print(table(["Cell", "Count", "Power mW"], rows))


if __name__ == "__main__":
    main()
