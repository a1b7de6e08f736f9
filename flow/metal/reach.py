#!/usr/bin/env python3
"""Reach of the spare drivers and of the small cells that a metal fix taps."""

import argparse
import json
import os
import re
import sys

GENERATOR = "flow/metal/reach.py"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PREFIX = "sky130_fd_sc_hd__"

# Masters beside the spares: larger drivers, and small cells that a fix taps
REFERENCE = ["buf_6", "buf_8", "inv_4", "inv_1", "nand2_1", "nor2_1", "a21oi_1", "o21ai_0", "nor4_1"]

# A long new net runs mostly on met2 and met3, with met1 near its pins and
# met4 over crowded stretches. The share is our assumption, not a measure of
# the fix's routing, so each layer's own figure is printed beside it.
SHARE = {"met1": 0.15, "met2": 0.35, "met3": 0.35, "met4": 0.15}

SINKS = (1, 2, 4)

# The fix's logic is mapped to these kinds, so their inputs are its sinks.
SINK_KINDS = ("inv", "nand2", "nor2")


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


# Flow settings

def flow_settings():
    setup = read(os.path.join(ROOT, "flow", "semeru_jtg", "setup.tcl"))
    corners = re.findall(r"(\w+_\w+_\d+v\d+) \[list (max|nom|min) \$cell_lib_dir/(\S+\.lib)\]", setup)
    if not corners:
        raise InputError("setup.tcl names no view corners")
    rules = dict(re.findall(r"(max|nom|min) \$rules_dir/(\S+\.calibre)", setup))
    layers = re.search(r"set signal_layers met(\d)-met(\d)", setup)
    if not layers or len(rules) != 3:
        raise InputError("setup.tcl names no signal layers or extraction rules")

    pdk = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk or not flow_home:
        raise InputError("PDK_ROOT and FLOW_HOME must be set")
    lib_dir = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    rules_dir = os.path.join(pdk, "sky130A", "libs.tech", "openlane")
    views = {}
    for corner, rc, lib in corners:
        views[corner] = {"liberty": os.path.join(lib_dir, lib), "rc": rc,
                         "rules": os.path.join(rules_dir, rules[rc])}

    spares = read(os.path.join(ROOT, "flow", "semeru_jtg", "spares.tcl"))
    mix = re.search(r"set spare_mix \{(.*?)\n\}", spares, re.S)
    if not mix:
        raise InputError("spares.tcl has no spare_mix")
    spare_mix = [line.split()[:2] for line in mix.group(1).splitlines() if line.strip()]

    sdc = read(os.path.join(ROOT, "constraints", "semeru_jtg.sdc"))
    sdc_slew = re.search(r"set_max_transition ([\d.]+) \[current_design\]", sdc)

    signal_layers = [f"met{n}" for n in range(int(layers.group(1)), int(layers.group(2)) + 1)]
    tech_lef = os.path.join(flow_home, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef")
    return views, spare_mix, float(sdc_slew.group(1)) if sdc_slew else None, signal_layers, tech_lef


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


def tokens(text, start, path):
    position = start
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        if match.group(1):
            yield match.group(1)[1:-1]
        elif match.group(2):
            yield match.group(2)
        elif match.group(3):
            yield match.group(3)


def parse_group(stream, path):
    """Body of a group after its '{', as (name, arguments, body) items."""
    items = []
    for word in stream:
        if word == "}":
            return items
        mark = next(stream, None)
        if mark == ":":
            value = next(stream, None)
            if next(stream, None) != ";":
                raise InputError(f"{path}: attribute {word} has no ';'")
            items.append((word, [value], None))
        elif mark == "(":
            arguments = []
            for value in stream:
                if value == ")":
                    break
                if value != ",":
                    arguments.append(value)
            follow = next(stream, None)
            if follow == "{":
                items.append((word, arguments, parse_group(stream, path)))
            elif follow == ";" or follow is None:
                items.append((word, arguments, None))
            else:
                raise InputError(f"{path}: {word}(...) is followed by {follow!r}")
        else:
            raise InputError(f"{path}: {word} is followed by {mark!r}")
    raise InputError(f"{path}: a group is not closed")


def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise InputError(f"{path}: {what} holds no list of numbers")


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        first_cell = self.text.find("cell (")
        if not self.text.lstrip().startswith("library") or first_cell < 0:
            raise InputError(f"{path}: no library group with cells")
        head = self.text[:first_cell]
        load_unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(pf|ff)"?\s*\)', head, re.I)
        time_unit = re.search(r'time_unit\s*:\s*"1ns"', head)
        default_slew = re.search(r"default_max_transition\s*:\s*([\d.]+)", head)
        if not load_unit or not time_unit or not default_slew:
            raise InputError(f"{path}: no load unit, no time unit of 1ns or no default_max_transition")
        self.to_ff = float(load_unit.group(1)) * (1000.0 if load_unit.group(2).lower() == "pf" else 1.0)
        self.default_slew = float(default_slew.group(1))
        self.templates = {}
        for name, body in re.findall(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', head):
            variables = re.findall(r"variable_\d\s*:\s*\"?(\w+)\"?", body)
            self.templates[name] = variables

    def cell(self, name):
        match = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', self.text)
        if not match:
            raise InputError(f"{self.path}: no cell {name}")
        return parse_group(tokens(self.text, match.end(), self.path), self.path)

    def transition_tables(self, pin_body, cell):
        found = []
        for key, arguments, body in pin_body:
            if key != "timing" or body is None:
                continue
            for kind, template, table in body:
                if kind not in ("rise_transition", "fall_transition") or table is None:
                    continue
                variables = self.templates.get(template[0] if template else "")
                if variables is None:
                    raise InputError(f"{self.path}: {cell} uses an unknown template {template}")
                values = {item[0]: ",".join(item[1]) for item in table}
                if "values" not in values or "index_1" not in values or "index_2" not in values:
                    raise InputError(f"{self.path}: {cell} has a {kind} table without indexes or values")
                first = numbers(values["index_1"], self.path, f"{cell} {kind} index_1")
                second = numbers(values["index_2"], self.path, f"{cell} {kind} index_2")
                flat = numbers(values["values"], self.path, f"{cell} {kind} values")
                if len(flat) != len(first) * len(second):
                    raise InputError(f"{self.path}: {cell} {kind} has {len(flat)} values for "
                                     f"{len(first)} by {len(second)}")
                rows = [flat[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
                if variables[:2] == ["input_net_transition", "total_output_net_capacitance"]:
                    found.append(Table(first, [c * self.to_ff for c in second], rows))
                elif variables[:2] == ["total_output_net_capacitance", "input_net_transition"]:
                    columns = [list(column) for column in zip(*rows)]
                    found.append(Table(second, [c * self.to_ff for c in first], columns))
                else:
                    raise InputError(f"{self.path}: {cell} {kind} has variables {variables}")
        return found

    def master(self, name):
        inputs, outputs = self.pins(name)
        return inputs, (list(outputs.values())[-1] if outputs else None)

    def pins(self, name):
        body = self.cell(PREFIX + name)
        inputs = {}
        outputs = {}
        for key, arguments, pin in body:
            if key != "pin" or pin is None:
                continue
            attributes = {item[0]: item[1][0] for item in pin if item[2] is None and item[1]}
            direction = attributes.get("direction")
            if direction == "input" and "capacitance" in attributes:
                inputs[arguments[0]] = float(attributes["capacitance"]) * self.to_ff
            elif direction == "output":
                tables = self.transition_tables(pin, name)
                if not tables:
                    continue
                if "max_capacitance" not in attributes:
                    raise InputError(f"{self.path}: {name}/{arguments[0]} has no max_capacitance")
                outputs[arguments[0]] = {
                    "pin": arguments[0],
                    "max_capacitance": float(attributes["max_capacitance"]) * self.to_ff,
                    "max_transition": float(attributes.get("max_transition", self.default_slew)),
                    "tables": tables,
                }
        return inputs, outputs


class Table:
    def __init__(self, slews, loads, rows):
        if len(slews) < 2 or len(loads) < 2:
            raise InputError("a transition table has under two points on an axis")
        self.slews, self.loads, self.rows = slews, loads, rows

    def at(self, slew, load):
        # Linear beyond the table's edges, as the timer extrapolates.
        i = bracket(self.slews, slew)
        j = bracket(self.loads, load)
        s0, s1 = self.slews[i], self.slews[i + 1]
        c0, c1 = self.loads[j], self.loads[j + 1]
        u = (slew - s0) / (s1 - s0)
        v = (load - c0) / (c1 - c0)
        r = self.rows
        return ((1 - u) * (1 - v) * r[i][j] + u * (1 - v) * r[i + 1][j]
                + (1 - u) * v * r[i][j + 1] + u * v * r[i + 1][j + 1])


def bracket(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


def load_at_slew(tables, slew, limit):
    """Largest load in fF whose worst output transition stays within limit."""
    def worst(load):
        return max(table.at(slew, load) for table in tables)

    if worst(0.0) > limit:
        return 0.0
    low, high = 0.0, 4 * max(table.loads[-1] for table in tables)
    if worst(high) <= limit:
        return high
    for _ in range(60):
        middle = (low + high) / 2
        if worst(middle) <= limit:
            low = middle
        else:
            high = middle
    return low


# Extraction rules

def routing_levels(tech_lef):
    """Routing layers of the tech LEF by level from 1, with width and pitch in um."""
    text = read(tech_lef)
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"TYPE ROUTING", body):
            continue
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if not pitch or not width:
            raise InputError(f"{tech_lef}: {name} has no pitch or width")
        layers[name] = (len(layers) + 1, float(width.group(1)), float(pitch.group(1)))
    return layers


def read_rules(path):
    """Rule tables by heading (for example 'Metal 3 OVER 2 UNDER 4') as rows of
    spacing, coupling and fringe in fF/um."""
    tables = {}
    heading = None
    rows = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal":
            heading = " ".join(words)
        elif words[0] == "DIST":
            rows = []
        elif words[0] == "END":
            if heading and rows:
                tables[heading] = rows
            rows = None
        elif rows is not None:
            try:
                spacing, coupling, fringe = (float(word) for word in words[:3])
            except ValueError:
                raise InputError(f"{path}: unreadable row {line.strip()!r} under {heading}")
            rows.append((spacing, coupling * 1000.0, fringe * 1000.0))
    if not tables:
        raise InputError(f"{path}: no rule tables")
    return tables


def interpolate(rows, spacing, column):
    near = [row for row in rows if row[1] > 0]
    if spacing <= near[0][0]:
        return near[0][column]
    for low, high in zip(near, near[1:]):
        if spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return near[-1][column]


def wire_capacitance(rules_path, levels, signal_layers):
    """fF/um of a minimum-width wire with a neighbour on the next track on one
    side and none on the other, over the layer below and under the one above
    (met4 under met5's straps only, so over met3 alone)."""
    # The rules count routing levels from li1, so met2 is their Metal 3.
    tables = read_rules(rules_path)
    top = max(levels[name][0] for name in signal_layers)
    result = {}
    for name in signal_layers:
        level, width, pitch = levels[name]
        heading = f"Metal {level} OVER {level - 1}"
        if level < top:
            heading += f" UNDER {level + 1}"
        rows = tables.get(heading)
        if not rows:
            raise InputError(f"{rules_path}: no table '{heading}' for {name}")

        # The rules give coupling and fringe for each side of the wire, and
        # their last row is the wire with no neighbour.
        spacing = pitch - width
        near_side = interpolate(rows, spacing, 1) + interpolate(rows, spacing, 2)
        open_side = rows[-1][2]
        result[name] = {"fF_per_um": near_side + open_side, "table": heading, "spacing_um": spacing}
    return result


# Reach

def derive(args):
    views, spare_mix, sdc_slew, signal_layers, tech_lef = flow_settings()
    for override in args.liberty or []:
        corner, _, path = override.partition("=")
        if corner not in views or not path:
            raise InputError(f"--liberty {override}: no corner {corner} in setup.tcl")
        views[corner]["liberty"] = path
    levels = routing_levels(tech_lef)
    share = SHARE
    if abs(sum(share.values()) - 1.0) > 1e-6 or set(share) != set(signal_layers):
        raise InputError("the layer share must cover exactly the signal layers and add up to 1")

    # Masters
    netlist_masters = []
    if args.netlist:
        text = read(args.netlist)
        netlist_masters = sorted(set(re.findall(r"^\s*" + PREFIX + r"(\w+)\s", text, re.M)))
        if not netlist_masters:
            raise InputError(f"{args.netlist}: no cells of the library")
    spares = [(kind, master[len(PREFIX):]) for kind, master in spare_mix]
    names = [master for kind, master in spares if kind != "diode"]
    names += [name for name in REFERENCE + (args.master or []) if name not in names]

    result = {"generator": GENERATOR, "input_slew_ns": args.slew, "sdc_max_transition_ns": sdc_slew,
              "layer_share": share, "corners": {}}
    for corner, view in views.items():
        liberty = Liberty(view["liberty"])
        wires = wire_capacitance(view["rules"], levels, signal_layers)
        per_um = sum(share[name] * wires[name]["fF_per_um"] for name in signal_layers)

        # Output pins and sink loads
        masters = {}
        sink_pins = {}
        for name in names:
            inputs, output = liberty.master(name)
            if output is None:
                raise InputError(f"{view['liberty']}: {name} has no output with transition tables")
            masters[name] = (inputs, output)
            if name in [master for kind, master in spares if kind in SINK_KINDS]:
                sink_pins[name] = max(inputs.values())
        if not sink_pins:
            raise InputError(f"spares.tcl holds none of {', '.join(SINK_KINDS)}")
        sink = max(sink_pins.values())
        buffer_input = masters["buf_4"][0]["A"]

        # Limits and reach
        def usable_load(output):
            limit = output["max_transition"]
            if sdc_slew is not None:
                limit = min(limit, sdc_slew)
            at_slew = {str(slew): load_at_slew(output["tables"], slew, limit) for slew in args.slew}
            return limit, at_slew, min([output["max_capacitance"]] + list(at_slew.values()))

        rows = {}
        for name, (inputs, output) in masters.items():
            limit, at_slew, usable = usable_load(output)
            bound = "cap" if usable == output["max_capacitance"] else "slew"
            rows[name] = {
                "pin": output["pin"],
                "max_capacitance_ff": output["max_capacitance"],
                "slew_limit_ns": limit,
                "load_at_slew_limit_ff": at_slew,
                "usable_ff": usable,
                "bound": bound,
                "input_ff": max(inputs.values()) if inputs else 0.0,
                "reach_um": {str(n): max(0.0, (usable - n * sink) / per_um) for n in SINKS},
                "stub_to_buffer_um": max(0.0, (usable - buffer_input) / per_um),
                "spare": name in [master for kind, master in spares],
            }
        chain = {str(n): rows["buf_4"]["stub_to_buffer_um"] + rows["buf_4"]["reach_um"][str(n)] for n in SINKS}

        # Every output pin of the netlist's masters, for the fix's tap rule
        drivers = {}
        for name in netlist_masters:
            inputs, outputs = liberty.pins(name)
            for pin, output in outputs.items():
                drivers[f"{PREFIX}{name}/{pin}"] = round(usable_load(output)[2], 3)
        result["corners"][corner] = {
            "liberty": view["liberty"],
            "rules": view["rules"],
            "wire": wires,
            "wire_ff_per_um": per_um,
            "sink_ff": sink,
            "buffer_input_ff": buffer_input,
            "masters": rows,
            "buffer_chain_reach_um": chain,
            "drivers_usable_ff": drivers,
        }
    return result


def show(result):
    out = []
    out.append(f"Made by {GENERATOR}; input slew {', '.join(f'{s:g}' for s in result['input_slew_ns'])} ns, "
               f"SDC max_transition {result['sdc_max_transition_ns']} ns")
    share = ", ".join(f"{name} {part:.0%}" for name, part in result["layer_share"].items())
    for corner, data in result["corners"].items():
        out.append("")
        out.append(f"{corner}: {os.path.basename(data['liberty'])}, {os.path.basename(data['rules'])}")
        wires = ", ".join(f"{name} {wire['fF_per_um']:.3f}" for name, wire in data["wire"].items())
        out.append(f"  wire fF/um: {wires}; {data['wire_ff_per_um']:.3f} at {share}")
        out.append(f"  sink {data['sink_ff']:.2f} fF (heaviest input of {', '.join(SINK_KINDS)}), "
                   f"buf_4 input {data['buffer_input_ff']:.2f} fF")
        slews = result["input_slew_ns"]
        header = f"  {'master':<10}{'pin':<4}{'max cap':>8}{'slew lim':>9}"
        header += "".join(f"{'@' + format(s, 'g') + ' ns':>9}" for s in slews)
        header += f"{'usable':>8} {'bound':<5}" + "".join(f"{str(n) + ' sink':>8}" for n in SINKS)
        header += f"{'to buf':>8}"
        out.append(header)
        out.append(f"  {'':<10}{'':<4}{'fF':>8}{'ns':>9}" + "".join(f"{'fF':>9}" for s in slews)
                   + f"{'fF':>8} {'':<5}" + "".join(f"{'um':>8}" for n in SINKS) + f"{'um':>8}")
        for name, row in data["masters"].items():
            line = f"  {name + ('' if row['spare'] else '*'):<10}{row['pin']:<4}"
            line += f"{row['max_capacitance_ff']:8.2f}{row['slew_limit_ns']:9.3f}"
            line += "".join(f"{row['load_at_slew_limit_ff'][str(s)]:9.2f}" for s in slews)
            line += f"{row['usable_ff']:8.2f} {row['bound']:<5}"
            line += "".join(f"{row['reach_um'][str(n)]:8.0f}" for n in SINKS)
            line += f"{row['stub_to_buffer_um']:8.0f}"
            out.append(line)
        chain = ", ".join(f"{n} sink {length:.0f}" for n, length in data["buffer_chain_reach_um"].items())
        out.append(f"  two buf_4 in a chain: {chain} um")
    out.append("")
    out.append("* not a spare; reach assumes no load on the net before the fix")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Reach of spare drivers from Liberty and the extraction rules")
    parser.add_argument("--slew", type=float, action="append",
                        help="input slew in ns, repeatable (default 0.3, 0.8 and 1.5)")
    parser.add_argument("--liberty", action="append", metavar="CORNER=FILE",
                        help="read this Liberty for a corner in place of the kit's")
    parser.add_argument("--master", action="append", metavar="NAME",
                        help="another master, without the sky130_fd_sc_hd__ prefix")
    parser.add_argument("--json", metavar="FILE", help="write the figures as JSON")
    parser.add_argument("--netlist", metavar="FILE",
                        help="give the usable load of every output of this netlist's masters")
    parser.add_argument("--table", metavar="FILE",
                        help="write the slow corner's wire, sink and driver figures as lines for a layout script")
    parser.add_argument("--table-corner", default="ss_100C_1v60")
    args = parser.parse_args()
    args.slew = sorted(args.slew or [0.3, 0.8, 1.5])

    try:
        result = derive(args)
    except InputError as error:
        print(f"reach: {error}", file=sys.stderr)
        sys.exit(1)

    print(show(result))
    if args.table:
        data = result["corners"].get(args.table_corner)
        if data is None:
            print(f"reach: no corner {args.table_corner}", file=sys.stderr)
            sys.exit(1)
        with open(args.table, "w") as handle:
            handle.write(f"# Made by {GENERATOR} from {os.path.basename(data['liberty'])} "
                         f"and {os.path.basename(data['rules'])}\n")
            handle.write(f"wire {data['wire_ff_per_um']:.4f}\n")
            handle.write(f"sink {data['sink_ff']:.3f}\n")
            handle.write(f"buffer_input {data['buffer_input_ff']:.3f}\n")
            for name, row in data["masters"].items():
                handle.write(f"usable {PREFIX}{name}/{row['pin']} {row['usable_ff']:.3f}\n")
            for key, usable in sorted(data["drivers_usable_ff"].items()):
                handle.write(f"usable {key} {usable:.3f}\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
