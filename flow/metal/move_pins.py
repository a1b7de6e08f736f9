#!/usr/bin/env python3
"""Pin moves of a functional change that no added term can express.

Where the changed RTL feeds an existing gate from another source (the B1 and
B2 counters counting on their marker word's flag in place of the frame
start), the old gates stay and one of their input pins moves to an old net
that the new netlist's logic reads, through a spare buffer or inverter.

Registers in the scope (eco/metal/pin_moves.txt) whose data or clock-gate
enable differs in the two netlists are the targets. Random words on the
shared registers and ports give every net a signature. A move takes one
input pin in a target's old fan-in cone to a source register of the new
fan-in cone, in either polarity. Moves are taken greedily while one mends
targets and breaks no other point in its fan-out. The moved netlist then
goes to find_patch.py as the old one, whose proof covers the moves too.
"""

import argparse
import json
import re
import sys

import numpy

import find_patch
from find_patch import Netlist, Simulator, escape, parse_liberty, source_key, state_key

WORDS = 8192
BIAS = [0.5, 0.02, 0.98, 0.1, 0.9, 0.25, 0.75, 0.5]
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")
POINT_PINS = ("D", "GATE")


FIXED_MASTERS = {"inv": ("sky130_fd_sc_hd__inv_1", "Y"), "buf": ("sky130_fd_sc_hd__buf_1", "X"),
                 "nand2": ("sky130_fd_sc_hd__nand2_1", "Y"), "nor2": ("sky130_fd_sc_hd__nor2_1", "Y"),
                 "and2": ("sky130_fd_sc_hd__and2_1", "X"), "or2": ("sky130_fd_sc_hd__or2_1", "X")}


def apply_fixed(text, path, out):
    """Adds the given gates to the old netlist's text and moves their pins,
    and returns the text and the gates' lines for the moves file."""
    lines = []
    gates = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(line)
    wires = []
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) < 3 or len(words) % 2 != 1 or words[0] not in FIXED_MASTERS:
            print(f"Moves: FAIL unreadable fixed gate: {line}")
            sys.exit(1)
        master, out_pin = FIXED_MASTERS[words[0]]
        pins = {}
        for name, net in zip(words[1::2], words[2::2]):
            kind, _, value = net.partition(":")
            if kind == "old":
                if not re.search(r"[(,\s]" + re.escape(escape(value).strip()) + r"\s*[),]", text):
                    print(f"Moves: FAIL fixed gate {index}: net {value} is not in the old netlist")
                    sys.exit(1)
                pins[name] = value
            elif kind == "new":
                pins[name] = f"metal_fixed_{value}"
            elif kind == "pin" and name == words[-2]:
                inst, _, pin = value.rpartition("/")
                net = f"metal_fixed_pin_{index}"
                pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(escape(inst).strip()) + r"\s*\()(.*?)(\);)", re.S)
                match = pattern.search(text)
                if not match or not re.search(r"\.%s\s*\(" % pin, match.group(2)):
                    print(f"Moves: FAIL fixed gate {index}: pin {value} is not in the old netlist")
                    sys.exit(1)
                body = re.sub(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, lambda m: m.group(1) + net + m.group(2),
                              match.group(2), count=1)
                text = text[:match.start(2)] + body + text[match.end(2):]
                pins[name] = net
            else:
                print(f"Moves: FAIL fixed gate {index}: {net} is no old net, new net or output pin")
                sys.exit(1)
        if words[-2] != out_pin and not (words[-2] == "Y" and out_pin == "X"):
            print(f"Moves: FAIL fixed gate {index}: its output is {words[-2]}, expected {out_pin}")
            sys.exit(1)
        pins[out_pin] = pins.pop(words[-2])
        for net in pins.values():
            if net.startswith("metal_fixed_") and net not in wires:
                wires.append(net)
        gates.append((f"metal_fixed_gate_{index}", master, pins))
        print(f"Moves: fixed gate {index}: {line}")
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);\n", text, re.S)
    if not header:
        print("Moves: FAIL the old netlist has no module header")
        sys.exit(1)
    text = text[:header.end()] + "".join(f" wire {net};\n" for net in wires) + text[header.end():]
    head, tail = text.rsplit("endmodule", 1)
    added = "".join(f" {master} {name} (" + ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items()) + ");\n"
                    for name, master, pins in gates)
    text = head + added + "endmodule" + tail
    with open(out, "w") as handle:
        handle.write(text)
    return text, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--scope", required=True, help="file of instance name prefixes whose registers may take moves")
    parser.add_argument("--depth", type=int, default=6, help="gates back from a target that a move may reach")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="old netlist with the moves applied")
    parser.add_argument("--moves", required=True, help="moves, one a line, for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fixed", help="gates taken as given, in the form of the moves file, applied first")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    patterns = []
    for line in open(args.scope):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        print("Moves: FAIL the scope file names no instances")
        sys.exit(1)

    cells = parse_liberty(args.liberty)
    old_text = open(args.old).read()
    fixed_lines = []
    if args.fixed:
        old_text, fixed_lines = apply_fixed(old_text, args.fixed, args.out + ".fixed.v")
    old = Netlist(args.out + ".fixed.v" if args.fixed else args.old, cells)
    new = Netlist(args.new, cells)

    # Shared random words
    width = WORDS
    find_patch.MASK = mask = (1 << width) - 1
    generator = numpy.random.default_rng(args.seed)
    bias = numpy.repeat(numpy.array(BIAS), WORDS // len(BIAS))
    variables = {}

    def shared(key):
        if isinstance(key, tuple):
            return ~shared(key[1]) & mask
        if key == "const0":
            return 0
        if key == "const1":
            return mask
        if key not in variables:
            bits = generator.random(WORDS) < bias
            variables[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        return variables[key]

    old_sim = Simulator(old, shared)
    new_sim = Simulator(new, shared)

    def sequential(netlist, inst):
        return cells.get(netlist.insts[inst][0], {}).get("sequential", True)

    # Compare points: data inputs and clock-gate enables present in both
    points = []
    for inst, (master, pins) in sorted(old.insts.items()):
        if inst.startswith("spare_") or not sequential(old, inst) or inst not in new.insts:
            continue
        for pin in POINT_PINS:
            if pins.get(pin) and new.insts[inst][1].get(pin):
                points.append((inst, pin))
    point_nets = {}
    for inst, pin in points:
        point_nets.setdefault(old.insts[inst][1][pin], []).append((inst, pin))

    def in_scope(inst):
        return any(inst.startswith(pattern) for pattern in patterns)

    targets = []
    outside = []
    for inst, pin in points:
        if old_sim.value(old.insts[inst][1][pin]) != new_sim.value(new.insts[inst][1][pin]):
            (targets if in_scope(inst) else outside).append((inst, pin))
    print(f"Moves: {len(points)} compare points, {len(targets)} differ in the scope, {len(outside)} outside it")
    if not targets:
        print("Moves: no point in the scope differs, so nothing moves")

    def cone(netlist, net, depth):
        """Combinational gates within depth of a net, and the sources reached."""
        gates = {}
        sources = set()
        frontier = [(net, 0)]
        while frontier:
            top, level = frontier.pop()
            driver = netlist.driver.get(top)
            if driver is None or driver[0] == "=assign" or sequential(netlist, driver[0]):
                sources.add(top)
                continue
            if driver[0] in gates and gates[driver[0]] <= level:
                continue
            gates[driver[0]] = level
            if level >= depth:
                continue
            master, pins = netlist.insts[driver[0]]
            for name in cells[master]["inputs"]:
                if pins.get(name):
                    frontier.append((pins[name], level + 1))
        return gates, sources

    # Sources that the new logic reads and the old cone lacks, as old nets
    candidates = {}
    pins_to_try = {}
    for inst, pin in targets:
        _, new_sources = cone(new, new.insts[inst][1][pin], 64)
        old_gates, old_sources = cone(old, old.insts[inst][1][pin], 64)
        old_keys = {source_key(old, net) for net in old_sources}
        for net in new_sources:
            key = source_key(new, net)
            if key in old_keys or not key.startswith("state:"):
                continue
            register = key.split(":")[1]
            if register not in old.insts:
                continue
            q = old.insts[register][1].get("Q")
            if q:
                candidates[q] = register
        near, _ = cone(old, old.insts[inst][1][pin], args.depth)
        for gate in near:
            pins_to_try[gate] = True
    print(f"Moves: {len(candidates)} new sources, {len(pins_to_try)} gates to try")

    # Fan-out of each net through combinational gates, in order
    orders = {}

    def fanout_order(start_inst):
        if start_inst in orders:
            return orders[start_inst]
        seen = set()
        order = []

        def visit(inst):
            stack = [(inst, False)]
            while stack:
                top, done = stack.pop()
                if done:
                    order.append(top)
                    continue
                if top in seen:
                    continue
                seen.add(top)
                stack.append((top, True))
                master, pins = old.insts[top]
                for pin_name, net in pins.items():
                    if pin_name in OUTPUT_PINS and net:
                        for load, _ in old.loads.get(net, []):
                            if load in old.insts and not sequential(old, load):
                                stack.append((load, False))
        visit(start_inst)
        order.reverse()
        orders[start_inst] = order
        return order

    functions = {}

    def evaluate(inst, values):
        master, pins = old.insts[inst]
        cell = cells[master]
        inputs = {name: values.get(pins[name], None) if pins.get(name) else 0 for name in cell["inputs"]}
        for name, value in inputs.items():
            if value is None:
                inputs[name] = old_sim.value(pins[name])
        out = {}
        for pin_name, function in cell["outputs"].items():
            if pins.get(pin_name):
                key = (master, pin_name)
                if key not in functions:
                    functions[key] = eval("lambda v, MASK: " + find_patch.compile_function(function))
                out[pins[pin_name]] = functions[key](inputs, mask) & mask
        return out

    def trial(inst, pin, value):
        """Values after moving one pin to a value; points mended and broken."""
        master, pins = old.insts[inst]
        overlay = {}
        order = fanout_order(inst)
        for gate in order:
            local = dict(overlay)
            if gate == inst:
                local[pins[pin]] = value
            for net, result in evaluate(gate, local).items():
                if result != old_sim.value(net):
                    overlay[net] = result
        mended = []
        broken = []
        for net, result in overlay.items():
            for point in point_nets.get(net, []):
                want = new_sim.value(new.insts[point[0]][1][point[1]])
                before = old_sim.value(net) == want
                after = result == want
                if after and not before:
                    mended.append(point)
                elif before and not after:
                    broken.append(point)
        return overlay, mended, broken

    # Small cones of spare kinds: a pin's net rebuilt with one leaf swapped
    # for a source, so a pin can move from the frame start's gate to a copy
    # of it that reads the flag instead
    spare_kinds = {"inv": "inv", "buf": "buf", "nand2": "nand2", "nor2": "nor2", "and2": "and2", "or2": "or2"}

    def kind_of(master):
        match = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", master)
        name = match.group(1) if match else ""
        if name in ("clkinv", "clkinvlp"):
            name = "inv"
        if name in ("clkbuf",):
            name = "buf"
        return spare_kinds.get(name)

    def small_cone(net, depth=2):
        gates = []
        leaves = []

        def walk(top, level):
            driver = old.driver.get(top)
            if level >= depth or driver is None or driver[0] == "=assign" or sequential(old, driver[0]) \
                    or kind_of(old.insts[driver[0]][0]) is None:
                if top not in leaves:
                    leaves.append(top)
                return
            inst = driver[0]
            if inst in [gate for gate, _ in gates]:
                return
            master, pins = old.insts[inst]
            for name in cells[master]["inputs"]:
                walk(pins[name], level + 1)
            gates.append((inst, driver[1]))
        walk(net, 0)
        return gates, leaves

    def cone_value(gates, swap, value):
        local = {swap: value}
        for inst, out_pin in gates:
            master, pins = old.insts[inst]
            inputs = {name: local.get(pins[name], None) for name in cells[master]["inputs"]}
            for name in inputs:
                if inputs[name] is None:
                    inputs[name] = old_sim.value(pins[name])
            key = (master, out_pin)
            if key not in functions:
                functions[key] = eval("lambda v, MASK: " + find_patch.compile_function(cells[master]["outputs"][out_pin]))
            local[pins[out_pin]] = functions[key](inputs, mask) & mask
        return local

    moves = []
    remaining = set(targets)
    for step in range(16):
        if not remaining:
            break
        best = None
        for inst in sorted(pins_to_try):
            master, pins = old.insts[inst]
            for pin in cells[master]["inputs"]:
                net = pins.get(pin)
                if not net:
                    continue
                options = []
                for source in sorted(candidates):
                    for inverted in (False, True):
                        value = old_sim.value(source)
                        options.append(((~value & mask) if inverted else value, ([], net, source, inverted)))
                    for depth in (1, 2):
                        gates, leaves = small_cone(net, depth)
                        for leaf in leaves:
                            if leaf == net:
                                continue
                            for inverted in (False, True):
                                value = old_sim.value(source)
                                value = (~value & mask) if inverted else value
                                local = cone_value(gates, leaf, value)
                                options.append((local[net], (gates, leaf, source, inverted)))
                for value, option in options:
                    if value == old_sim.value(net):
                        continue
                    overlay, mended, broken = trial(inst, pin, value)
                    if broken or not mended:
                        continue
                    size = len(option[0])
                    if best is None or len(mended) > len(best[4]) or (len(mended) == len(best[4]) and size < best[6]):
                        best = (inst, pin, option, overlay, mended, net, size)
        if best is None:
            break
        inst, pin, (gates, leaf, source, inverted), overlay, mended, net, size = best
        index = len(moves)
        old_sim.values.update(overlay)
        move_net = f"metal_move_{index}"
        if gates:
            local = cone_value(gates, leaf, (~old_sim.value(source) & mask) if inverted else old_sim.value(source))
            old_sim.values[move_net] = local[net]
        else:
            old_sim.values[move_net] = (~old_sim.value(source) & mask) if inverted else old_sim.value(source)
        old.insts[inst][1][pin] = move_net
        remaining -= set(mended)
        moves.append({"inst": inst, "pin": pin, "old_net": net, "source": source, "register": candidates[source],
                      "inverted": inverted, "swapped_leaf": leaf if gates else None,
                      "copied_gates": [[gate, old.insts[gate][0], out_pin] for gate, out_pin in gates],
                      "mended": len(mended)})
        what = f"a copy of {net}'s {len(gates)} gates with {leaf} swapped for" if gates else "plain"
        print(f"Moves: {inst}/{pin} from {net}: {what} {'~' if inverted else ''}{source}, {len(mended)} points mended")

    if remaining:
        for inst, pin in sorted(remaining)[:10]:
            print(f"Moves: FAIL {inst}/{pin} still differs and no single pin move mends it")
        sys.exit(1)

    # Gates of each move, as spare kinds on old nets
    lines = []
    netlist_gates = []
    for index, move in enumerate(moves):
        target = f"pin:{move['inst']}/{move['pin']}"
        source = ("~" if move["inverted"] else "") + move["source"]
        if not move["copied_gates"]:
            kind = "inv" if move["inverted"] else "buf"
            lines.append(f"{kind} A old:{move['source']} Y {target}")
            master = "sky130_fd_sc_hd__inv_1" if move["inverted"] else "sky130_fd_sc_hd__buf_1"
            netlist_gates.append((f"metal_move_gate_{index}", master, {"A": move["source"], "Y" if move["inverted"] else "X": f"metal_move_{index}"}))
            continue
        names = {}
        if move["inverted"]:
            lines.append(f"inv A old:{move['source']} Y new:move{index}_source")
            netlist_gates.append((f"metal_move_gate_{index}_source", "sky130_fd_sc_hd__inv_1",
                                  {"A": move["source"], "Y": f"metal_move_{index}_source"}))
            names[move["swapped_leaf"]] = (f"new:move{index}_source", f"metal_move_{index}_source")
        else:
            names[move["swapped_leaf"]] = (f"old:{move['source']}", move["source"])
        for position, (gate, master, out_pin) in enumerate(move["copied_gates"]):
            pins = old.insts[gate][1]
            out_net = pins[out_pin] if out_pin in pins else None
            last = position == len(move["copied_gates"]) - 1
            mapped_out = (target, f"metal_move_{index}") if last else (f"new:move{index}_{position}", f"metal_move_{index}_{position}")
            words = [kind_of(master)]
            copy_pins = {}
            for name in cells[master]["inputs"]:
                mapped, plain = names.get(pins[name], (f"old:{pins[name]}", pins[name]))
                words += [name, mapped]
                copy_pins[name] = plain
            words += ["Y", mapped_out[0]]
            copy_pins[out_pin] = mapped_out[1]
            names[out_net] = mapped_out
            lines.append(" ".join(words))
            netlist_gates.append((f"metal_move_gate_{index}_{position}", master, copy_pins))

    # Old netlist with the moves
    text = old_text
    for index, move in enumerate(moves):
        pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(escape(move["inst"]).strip()) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            print(f"Moves: FAIL instance {move['inst']} not found in the old netlist text")
            sys.exit(1)
        body = re.sub(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % move["pin"], lambda m: m.group(1) + f"metal_move_{index}" + m.group(2),
                      match.group(2), count=1)
        text = text[:match.start(2)] + body + text[match.end(2):]
    # The new wires are declared ahead of the cells, which name them first.
    added = []
    wires = []
    for name, master, pins in netlist_gates:
        for net in pins.values():
            if net.startswith("metal_move_") and net not in wires:
                wires.append(net)
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
        added.append(f" {master} {name} ({connections});\n")
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);\n", text, re.S)
    if not header:
        print("Moves: FAIL the old netlist has no module header")
        sys.exit(1)
    text = text[:header.end()] + "".join(f" wire {net};\n" for net in wires) + text[header.end():]
    head, tail = text.rsplit("endmodule", 1)
    with open(args.out, "w") as handle:
        handle.write(head + "".join(added) + "endmodule" + tail)

    with open(args.moves, "w") as handle:
        handle.write("".join(line + "\n" for line in fixed_lines + lines))
    with open(args.report, "w") as handle:
        json.dump({"moves": moves, "targets": len(targets)}, handle, indent=1)
    print(f"Moves: {len(moves)} pins moved, {len(targets)} points mended")


if __name__ == "__main__":
    main()
