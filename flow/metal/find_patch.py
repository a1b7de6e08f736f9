#!/usr/bin/env python3
"""Logic of a functional change, built from the nets of a routed netlist.

Reads the routed netlist (old) and the synthesized netlist of the changed RTL
(new). Registers pair by instance name. Random words on the registers,
macros' outputs and ports give every net a signature in both netlists. The
words are biased block by block (a one in 2% of the bits up to 98%), since
an address decode seldom fires on even odds. A
register whose data input differs in the two is changed. From each changed
register's data input we walk back through the new netlist and stop at the
first net whose signature, or its complement, an old net has. The gates
walked through are the new logic, written as a small Verilog module whose
inputs are old nets.

Signatures only nominate the nets; the prover proves each pairing. It names
one difference a run, so the registers known to change are held equal in its
copies, and a probe that it names is taken out and the rest asked again. The
patched layout is proved equal to the changed RTL afterwards, so a wrong
pairing fails there too.
"""

import argparse
import json
import os
import re
import subprocess
import sys

import numpy

WORDS = 65536
BIAS = [0.5, 0.02, 0.98, 0.1, 0.9, 0.05, 0.95, 0.25, 0.75, 0.01, 0.99, 0.2, 0.8, 0.03, 0.97, 0.5]


def parse_liberty(path):
    """Cells with their pins' directions and output functions."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    cell.setdefault("pins", {})[pin] = {}
                elif re.match(r'(ff|latch|ff_bank|statetable)\s*\(', text):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell["pins"][pin]["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["pins"][pin]["function"] = match.group(1)
                    match = re.match(r'max_capacitance\s*:\s*([\d.eE+-]+)', text)
                    if match:
                        cell["pins"][pin]["max_capacitance"] = float(match.group(1))
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        for name, pin in cell.get("pins", {}).items():
            if pin.get("direction") == "input":
                cell["inputs"].append(name)
            elif pin.get("direction") == "output" and "function" in pin:
                cell["outputs"][name] = pin["function"]
    return cells


def compile_function(text):
    """A Liberty function as Python over integers, with MASK for negation."""
    expr = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expr = re.sub(r"(\w+)\s*'", r"(~\1)", expr)
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    expr = expr.replace("v['1']", "MASK").replace("v['0']", "0")
    return expr


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        self.inputs = []
        self.outputs = []
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
            if match and not statement.startswith(("input_", "output_")):
                names = [name.strip() for name in match.group(5).split(",")]
                target = self.inputs if match.group(1) == "input" else self.outputs
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.append(f"{name}[{bit}]")
                    else:
                        target.append(name)
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if match:
                self.assigns[normal(match.group(1))] = normal(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match or match.group(1) in ("module", "wire", "endmodule"):
                continue
            master, name, body = match.group(1), match.group(2), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body):
                pins[pin] = normal(net) if net else None
            name = normal(name)
            self.insts[name] = (master, pins)
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell and pin in cell.get("pins", {}) and cell["pins"][pin].get("direction") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target in self.assigns:
            self.driver[target] = ("=assign", target)


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def source_key(netlist, net):
    """Name shared by both netlists for a net that no gate drives."""
    if net in ("1'b0", "1'h0"):
        return "const0"
    if net in ("1'b1", "1'h1"):
        return "const1"
    driver = netlist.driver.get(net)
    if driver is None:
        return "port:" + net
    inst, pin = driver
    return f"state:{inst}:{pin}"


class Simulator:
    def __init__(self, netlist, shared):
        self.netlist = netlist
        self.shared = shared
        self.values = {}
        self.functions = {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = self.resolve(top)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def resolve(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            self.values[net] = 0
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = MASK
            return None
        driver = netlist.driver.get(net)
        if driver is None:
            self.values[net] = self.shared(source_key(netlist, net))
            return None
        inst, pin = driver
        if inst == "=assign":
            other = netlist.assigns[net]
            if other not in self.values:
                return [other]
            self.values[net] = self.values[other]
            return None
        master, pins = netlist.insts[inst]
        cell = netlist.cells.get(master)
        if cell is None or cell["sequential"] or pin not in cell["outputs"]:
            self.values[net] = self.shared(state_key(inst, pin, master))
            return None
        missing = [pins.get(name) for name in cell["inputs"] if pins.get(name) and pins[name] not in self.values]
        if missing:
            return missing
        inputs = {name: (self.values[pins[name]] if pins.get(name) else 0) for name in cell["inputs"]}
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = eval("lambda v, MASK: " + compile_function(cell["outputs"][pin]))
        self.values[net] = self.functions[key](inputs, MASK) & MASK
        return None


def state_key(inst, pin, master):
    # A register's Q is the shared variable; QN its complement. Macros and
    # clock gates pair by instance and pin.
    if pin == "Q_N":
        return ("not", f"state:{inst}:Q")
    return f"state:{inst}:{pin}"


def probe_copy(source, target, probes, extra="", module="", held=()):
    """The netlist with scan_out made internal, each probe an output, and
    the data input of each held register cut to an input of its own."""
    text = open(source).read()
    # Spare cells are no logic of either design; the prover would find the
    # spare flip-flops without a partner. Their outputs read 0 instead.
    spare_outputs = []

    def drop(match):
        for net in re.findall(r"\.(?:Q|Q_N|X|Y)\s*\(\s*([^()]*?)\s*\)", match.group(0)):
            if net:
                spare_outputs.append(net)
        return ""

    text = re.sub(r"\n\s*\w+\s+\\?spare_\w+\s*\([^;]*\);", drop, text)

    # A register that is known to change takes the same free input in both
    # copies, so that the prover's one difference a run falls on what is
    # still unknown.
    for index, name in enumerate(held):
        pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(escape(name).strip()) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"Patch: FAIL register {name} is not in {source}")
        body, count = re.subn(r"(\.D\s*\()\s*[^()]*?\s*(\))", lambda m: m.group(1) + f"patch_held[{index}]" + m.group(2),
                              match.group(2), count=1)
        if count != 1:
            raise SystemExit(f"Patch: FAIL register {name} has no data input in {source}")
        text = text[:match.start(2)] + body + text[match.end(2):]

    header, rest = text.split(";", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    header = header.rstrip().rstrip(")") + (", probe" if probes else "") + (", patch_held" if held else "") + ")"
    rest = re.sub(r"output\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", rest, count=1)
    ports = []
    if probes:
        ports.append(f" output [{len(probes) - 1}:0] probe;")
    if held:
        ports.append(f" input [{len(held) - 1}:0] patch_held;")
    lines = [f" assign probe[{index}] = {'~' if inverted else ''}{escape(net)};" for index, (net, inverted) in enumerate(probes)]
    body = rest.rsplit("endmodule", 1)[0]
    body += "".join(f"\n assign {net} = 1'b0;" for net in spare_outputs)
    with open(target, "w") as handle:
        handle.write(header + ";\n" + "\n".join(ports) + body + extra + "\n".join(lines) + "\nendmodule\n" + module)


def escape(net):
    # Plain names and bits of plain buses stay; the rest is one escaped name.
    if re.fullmatch(r"1'b[01]", net):
        return net
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def witness_key(name):
    """A variable of a difference that the prover found, in our names."""
    if ":" in name:
        inst, pin = name.rsplit(":", 1)
        return f"state:{inst}:{'Q' if pin == 'q' else pin}"
    return "port:" + name


def prove(args, probes, folder, extra="", module="", held=()):
    """Runs the prover on probe copies; returns the exit code and its report."""
    os.makedirs(folder, exist_ok=True)
    old_copy = f"{folder}/old_probe.v"
    new_copy = f"{folder}/new_probe.v"
    probe_copy(args.old, old_copy, [(old_net, False) for _, old_net, _ in probes], extra, module, held)
    probe_copy(args.new, new_copy, [(new_net, inverted) for new_net, _, inverted in probes], held=held)
    command = args.prover.split() + [old_copy, new_copy, f"{folder}/prover"] + args.prover_liberty
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    PROVER_CALLS.append((result.stdout.strip().splitlines() or ["no output"])[-1])
    print(f"Patch: prover call {len(PROVER_CALLS)}: {len(probes)} probes, {len(held)} registers held: {PROVER_CALLS[-1]}")
    report = {}
    try:
        report = json.load(open(f"{folder}/prover/report.json"))
    except (OSError, ValueError):
        pass
    return result.returncode, report


PROVER_CALLS = []


def differences(report):
    """Points that differ, each with the prover's values for its leaves,
    sorted by point and values, so that their order never rests on the
    order of the report."""
    found = []
    for item in report.get("diagnosis", {}).get("failing", []):
        found.append((item["golden"], {witness_key(name): value for name, value in item.get("leaves", {}).items()}))
    for item in report.get("comparison", {}).get("differences", []):
        found.append((item["golden"], {witness_key(name): value for name, value in item.get("witness", {}).items()}))
    return sorted(found, key=lambda item: (item[0], json.dumps(item[1], sort_keys=True)))


def probe_index(point):
    match = re.fullmatch(r"probe\[(\d+)\]", point)
    return int(match.group(1)) if match else None


def prove_each(args, probes, folder, extra="", module="", held=()):
    """Proves every probe. The prover names one difference a run, so each
    probe that it names is taken out and the rest asked again, until they
    are equal. Returns the exit code of the last run, the failing probes as
    (index, cube) and the other points that differ."""
    left = list(range(len(probes)))
    failing = []
    while True:
        status, report = prove(args, [probes[index] for index in left], folder, extra, module, held)
        if status != 1:
            return status, failing, []
        found = differences(report)
        other = sorted({point for point, _ in found if probe_index(point) is None})
        named = sorted({probe_index(point) for point, _ in found if probe_index(point) is not None})
        if any(index >= len(left) for index in named):
            print(f"Patch: FAIL the prover names a probe beyond the {len(left)} asked")
            sys.exit(1)
        failing.extend((left[probe_index(point)], cube) for point, cube in found if probe_index(point) is not None)
        if other or not named:
            return status, failing, other
        left = [index for position, index in enumerate(left) if position not in named]
        if not left:
            return 1, failing, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="Liberty whose functions the simulation takes")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--prover", required=True, help="command: OLD NEW FOLDER LIBERTY...")
    parser.add_argument("--prover-liberty", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--weak-capacitance", type=float, default=0.05,
                        help="drivers whose limit in the Liberty given lies below this (pF) are not tapped")
    parser.add_argument("--loads", help="net, driver master/pin and load in fF at the slow corner, from the layout")
    parser.add_argument("--reach-table", help="usable load of each driver master/pin in fF at the slow corner")
    parser.add_argument("--headroom", type=float, default=16.0,
                        help="fF that a tapped net's driver must have left within the margin, at least")
    parser.add_argument("--margin", type=float, default=0.8, help="share of the usable load that a driver may carry")
    parser.add_argument("--not-tapped-nets", metavar="FILE",
                        help="nets that are no inputs, one a line (drivers with no buffer in reach)")
    parser.add_argument("--not-tapped", action="append", default=[], metavar="PREFIX",
                        help="nets of this prefix are no inputs (the pin moves' own nets)")
    parser.add_argument("--module", required=True, help="Verilog of the new logic")
    parser.add_argument("--report", required=True, help="JSON of registers, inputs and gates")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = parse_liberty(args.liberty)

    # Drivers too loaded to take a buffer's pin and stub are not tapped.
    crowded = set()
    unjudged = 0
    if args.loads or args.reach_table:
        if not (args.loads and args.reach_table):
            print("Patch: FAIL --loads and --reach-table go together")
            sys.exit(1)
        usable = {}
        for line in open(args.reach_table):
            words = line.split()
            if len(words) == 3 and words[0] == "usable":
                usable[words[1]] = float(words[2])
        for line in open(args.loads):
            words = line.split()
            if len(words) != 3:
                print(f"Patch: FAIL unreadable line in {args.loads}: {line.strip()}")
                sys.exit(1)
            net, driver, load = words
            # Macro outputs have no limit in the table and are not tapped.
            if driver not in usable:
                unjudged += 1
                crowded.add(net)
            elif args.margin * usable[driver] - float(load) < args.headroom:
                crowded.add(net)
        print(f"Patch: {len(crowded) - unjudged} nets have under {args.headroom:g} fF of headroom, "
              f"{unjudged} have drivers without a limit; none of them is tapped")
    if args.not_tapped_nets:
        named = set(open(args.not_tapped_nets).read().split())
        crowded |= named
        if named:
            print(f"Patch: {len(named)} nets whose drivers found no buffer in reach are not tapped: "
                  + " ".join(sorted(named)))
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    generator = numpy.random.default_rng(args.seed)
    cubes = []

    # Changed registers, from the prover, one a run: each one found is held
    # in the next run, until the rest are equal
    changed = []
    while True:
        status, report = prove(args, [], args.folder, held=changed)
        if status == 0:
            break
        if status != 1:
            print(f"Patch: FAIL the prover gave no answer (exit {status})")
            sys.exit(1)
        found = differences(report)
        for point, cube in found:
            if not point.endswith(":data"):
                print(f"Patch: FAIL {point} differs, and only registers' data inputs are mapped")
                sys.exit(1)
            cubes.append(cube)
        names = sorted({point[:-len(":data")] for point, _ in found} - set(changed))
        if not names:
            print("Patch: FAIL the prover finds a difference but names no new register")
            sys.exit(1)
        changed = sorted(changed + names)
    if not changed:
        print("Patch: FAIL the netlists are equal, so there is nothing to build")
        sys.exit(1)
    print(f"Patch: {len(changed)} registers with another next state")
    for name in changed:
        print(f"Patch: changed register {name}")

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell and cell["sequential"] and "D" in pins:
                found[name] = pins["D"]
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    for name in changed:
        if name not in old_registers or name not in new_registers:
            print(f"Patch: FAIL register {name} is missing from one netlist")
            sys.exit(1)

    def build_module(inputs, order, gates, form_terms):
        names = {}

        def name_of(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        lines = ["module patch_logic (" + ", ".join(
            [f"input {name_of(net)}" for net in sorted(inputs)] +
            [f"output {name_of('reg:' + name)}" for name in changed]) + ");"]
        for net in order:
            inst, master, pin, pins = gates[net]
            expr = compile_function(cells[master]["outputs"][pin])
            expr = re.sub(r"v\['(\w+)'\]", lambda m: name_of(pins[m.group(1)]) if pins.get(m.group(1)) else "1'b0", expr)
            expr = expr.replace("MASK", "1'b1")
            lines.append(f"  wire {name_of(net)} = {expr};")
        for name in changed:
            if name in form_terms:
                operator, old_data, terms = form_terms[name]
                term = " & ".join(name_of(net) for net in terms)
                lines.append(f"  assign {name_of('reg:' + name)} = {name_of(old_data)} {'|' if operator == 'or' else '&'} ({term});")
            else:
                lines.append(f"  assign {name_of('reg:' + name)} = {name_of(new_registers[name])};")
        lines.append("endmodule")

        # Proof of the new logic on the old nets against the new netlist's
        # data inputs of the changed registers
        connections = []
        wires = []
        for net in sorted(inputs):
            kind, source = inputs[net]
            if kind == "const":
                value = "1'b" + source
            elif kind == "not":
                wires.append(f" wire patch_not_{name_of(net)} = ~{escape(source)};")
                value = f"patch_not_{name_of(net)}"
            else:
                value = escape(source)
            connections.append(f".{name_of(net)}({value})")
        outputs = [f"patch_out_{index}" for index in range(len(changed))]
        for name, wire in zip(changed, outputs):
            connections.append(f".{name_of('reg:' + name)}({wire})")
        extra = "\n".join(wires) + "\n" + "\n".join(f" wire {wire};" for wire in outputs) + \
            "\n patch_logic patch_proof (" + ", ".join(connections) + ");\n"
        status, failing, other = prove_each(args, [(new_registers[name], wire, False) for name, wire in zip(changed, outputs)],
                                            args.folder, extra, "\n".join(lines) + "\n", changed)
        return lines, name_of, status, failing, other

    proved = {}
    forms = {}
    refuted = set()
    for round_number in range(1, args.rounds + 1):
        # Words: biased random blocks, then the prover's cubes, each with
        # the rest drawn at random and one of its own bits flipped in turn
        global MASK
        cube_words = 1024
        width = WORDS + cube_words * len(cubes)
        MASK = (1 << width) - 1
        bias = numpy.repeat(numpy.array(BIAS), WORDS // len(BIAS))
        variables = {}

        def shared(key):
            if isinstance(key, tuple):
                return ~shared(key[1]) & MASK
            if key == "const0":
                return 0
            if key == "const1":
                return MASK
            if key not in variables:
                bits = [generator.random(WORDS) < bias]
                for cube in cubes:
                    block = generator.random(cube_words) < 0.5
                    if key in cube:
                        # Near the cube: each word flips about two of its bits
                        block[:] = bool(cube[key])
                        flips = generator.random(cube_words) < min(0.5, 2.0 / len(cube))
                        flips[0] = False
                        block[flips] = not cube[key]
                    bits.append(block)
                joined = numpy.concatenate(bits)
                variables[key] = int.from_bytes(numpy.packbits(joined, bitorder="little").tobytes(), "little")
            return variables[key]

        old_sim = Simulator(old, shared)
        new_sim = Simulator(new, shared)

        # Nets of cells that can take little more load are no inputs: the
        # fix's wire to a spare would break their capacitance limit.
        by_signature = {}
        for net in sorted(set(old.driver) | set(old.loads)):
            if net in crowded or any(net.startswith(prefix) for prefix in args.not_tapped):
                continue
            driver = old.driver.get(net)
            if driver and driver[0] != "=assign":
                pin = cells.get(old.insts[driver[0]][0], {}).get("pins", {}).get(driver[1], {})
                if pin.get("max_capacitance", 1.0) < args.weak_capacitance:
                    continue
            signature = old_sim.value(net)
            if signature in (0, MASK):
                continue
            by_signature.setdefault(signature, net)
        complement = {~signature & MASK: net for signature, net in by_signature.items()}

        # Walk back from each changed register, stopping at old nets
        gates = {}
        inputs = {}
        order = []

        def reach(net):
            if net in inputs or net in gates:
                return
            signature = new_sim.value(net)
            if net in proved:
                inputs[net] = proved[net]
                return
            if signature == 0 or signature == MASK:
                inputs[net] = ("const", "1" if signature == MASK else "0")
                return
            if signature in by_signature:
                inputs[net] = ("net", by_signature[signature])
                return
            if signature in complement:
                inputs[net] = ("not", complement[signature])
                return
            driver = new.driver.get(net)
            if driver is None or driver[0] == "=assign" or cells.get(new.insts[driver[0]][0], {}).get("sequential", True):
                inputs[net] = ("missing", net)
                return
            inst, pin = driver
            master, pins = new.insts[inst]
            gates[net] = (inst, master, pin, {name: pins.get(name) for name in cells[master]["inputs"]})
            for name in cells[master]["inputs"]:
                if pins.get(name):
                    reach(pins[name])
            order.append(net)

        # Cost of building a new net: the gates a walk from it would add
        def walk_cost(net, limit=400):
            seen = set()
            stack = [net]
            count = 0
            while stack:
                top = stack.pop()
                if top in seen:
                    continue
                seen.add(top)
                signature = new_sim.value(top)
                if top in proved or signature in (0, MASK) or signature in by_signature or signature in complement:
                    continue
                driver = new.driver.get(top)
                if driver is None or driver[0] == "=assign" or cells.get(new.insts[driver[0]][0], {}).get("sequential", True):
                    return None
                count += 1
                if count > limit:
                    return None
                master, pins = new.insts[driver[0]]
                stack.extend(pins[name] for name in cells[master]["inputs"] if pins.get(name))
            return count

        def cone(net, limit=4000):
            seen = []
            stack = [net]
            found = set()
            while stack and len(seen) < limit:
                top = stack.pop()
                if top in found:
                    continue
                found.add(top)
                seen.append(top)
                driver = new.driver.get(top)
                if driver is None or driver[0] == "=assign" or cells.get(new.insts[driver[0]][0], {}).get("sequential", True):
                    continue
                master, pins = new.insts[driver[0]]
                stack.extend(pins[name] for name in cells[master]["inputs"] if pins.get(name))
            return seen

        # A changed register may keep its old data input and take one or
        # two more terms: new = old | g or new = old & g, with g free where
        # old decides. g is an old net, a new net or the AND of two.
        forms.clear()
        for name in changed:
            new_data = new_sim.value(new_registers[name])
            old_data = old_sim.value(old_registers[name])
            plain = walk_cost(new_registers[name], limit=100000)
            if old_data & ~new_data & MASK == 0:
                operator, lower, upper = "or", new_data & ~old_data & MASK, new_data
            elif new_data & ~old_data & MASK == 0:
                operator, lower, upper = "and", new_data, (new_data | ~old_data) & MASK
            else:
                continue
            pool = []
            for net in cone(new_registers[name]):
                signature = new_sim.value(net)
                if lower & ~signature == 0:
                    cost = walk_cost(net)
                    if cost is not None:
                        pool.append((bin(signature & ~upper).count("1"), cost, ("new", net), signature))
            for signature, net in by_signature.items():
                if lower & ~signature == 0:
                    pool.append((bin(signature & ~upper).count("1"), 0, ("net", net), signature))
                inverse = ~signature & MASK
                if lower & ~inverse == 0:
                    pool.append((bin(inverse & ~upper).count("1"), 1, ("not", net), inverse))
            pool.sort(key=lambda item: (item[0], item[1]))
            best = None
            for excess, cost, term, signature in pool:
                if excess == 0 and (best is None or cost + 1 < best[0]) and (name, (term,)) not in refuted:
                    best = (cost + 1, [term])
            top = pool[:300]
            for first in range(len(top)):
                for second in range(first + 1, len(top)):
                    _, cost_a, term_a, signature_a = top[first]
                    _, cost_b, term_b, signature_b = top[second]
                    if signature_a & signature_b & ~upper == 0:
                        cost = cost_a + cost_b + 2
                        if (best is None or cost < best[0]) and (name, (term_a, term_b)) not in refuted:
                            best = (cost, [term_a, term_b])
            if best is not None and (plain is None or best[0] < plain):
                forms[name] = (operator, best[1])
                print(f"Patch: {name} = old data {operator} {' & '.join(kind + ' ' + net for kind, net in best[1])}, "
                      f"{best[0]} gates against {plain}")

        def term_input(term):
            kind, net = term
            if kind == "new":
                reach(net)
                return net
            key = f"old:{kind}:{net}"
            inputs[key] = (kind, net)
            proved[key] = (kind, net)
            return key

        form_terms = {}
        for name in changed:
            if name in forms:
                operator, terms = forms[name]
                form_terms[name] = (operator, term_input(("net", old_registers[name])), [term_input(term) for term in terms])
            else:
                reach(new_registers[name])

        missing = [net for net, (kind, _) in inputs.items() if kind == "missing"]
        if missing:
            for net in missing:
                print(f"Patch: FAIL no old net for {net}")
            sys.exit(1)

        # Prove every pairing and every constant, each a probe
        pending = [(net, source, kind) for net, (kind, source) in sorted(inputs.items()) if net not in proved]
        print(f"Patch: round {round_number}: {len(gates)} gates, {len(inputs)} inputs, {len(pending)} to prove, "
              f"{len(cubes)} cubes from the prover")
        if not pending:
            lines, name_of, status, failing, other = build_module(inputs, order, gates, form_terms)
            if status not in (0, 1):
                print(f"Patch: FAIL the prover gave no answer on the new logic (exit {status})")
                sys.exit(1)
            if other or (status == 1 and not failing):
                print(f"Patch: FAIL the new logic's proof ends with other differences: {other[:5]}")
                sys.exit(1)
            if not failing:
                print(f"Patch: round {round_number}: the new logic on the old nets equals the new netlist's data inputs")
                break
            cubes.extend(cube for _, cube in failing)
            # A form that the proof refutes is not tried again.
            for index in sorted({index for index, _ in failing}):
                name = changed[index]
                if name in forms:
                    refuted.add((name, tuple(forms[name][1])))
            print(f"Patch: round {round_number}: the new logic differs at {len({index for index, _ in failing})} registers, "
                  "their cubes join the words")
            continue
        probes = []
        for net, source, kind in pending:
            if kind == "const":
                probes.append((net, "1'b" + source, False))
            else:
                probes.append((net, source, kind == "not"))
        status, failing, other = prove_each(args, probes, args.folder, held=changed)
        if status not in (0, 1):
            print(f"Patch: FAIL the prover gave no answer on the pairings (exit {status})")
            sys.exit(1)
        # Every changed register is held, so any other point that differs
        # is a fault of the copies.
        if other or (status == 1 and not failing):
            print(f"Patch: FAIL the pairings' proof ends with other differences: {other[:5]}")
            sys.exit(1)
        if not failing:
            for net, source, kind in pending:
                proved[net] = (kind, source)
            continue
        cubes.extend(cube for _, cube in failing)
        print(f"Patch: round {round_number}: {len({index for index, _ in failing})} pairings fail, their cubes join the words")
    else:
        print(f"Patch: FAIL pairings still fail after {args.rounds} rounds")
        sys.exit(1)

    with open(args.module, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = {
        "changed": {name: {"output": name_of("reg:" + name), "old_data": old_registers[name]} for name in changed},
        "inputs": {name_of(net): {"kind": kind, "net": source} for net, (kind, source) in sorted(inputs.items())},
        "gates_walked": len(gates),
    }
    with open(args.report, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"Patch: {len(gates)} gates of the new netlist on {len(inputs)} proved inputs")


if __name__ == "__main__":
    main()
