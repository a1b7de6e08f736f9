"""Compares the timing views of semeru_jtg with the block's own port timing."""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "semeru_jtg"

# Port groups and the arcs that their ports must carry in a view
GROUP_ARCS = {
    "serdes_data": {"rising_edge"},
    "serdes_interp": {"rising_edge"},
    "marker": {"rising_edge"},
    "cfg_outputs": {"rising_edge"},
    "scan_out": {"rising_edge"},
    "cfg_inputs": {"setup_rising", "hold_rising"},
    "scan_in": {"setup_rising", "hold_rising"},
}
GROUP_PORTS = {
    "serdes_data": r"serdes_data\[\d+\]",
    "serdes_interp": r"serdes_interp\[\d+\]",
    "marker": r"marker\[\d+\]",
    "cfg_outputs": r"cfg_out_data\[\d+\]|cfg_out_valid|cfg_in_ready",
    "scan_out": r"scan_out\[\d+\]",
    "cfg_inputs": r"cfg_in_data\[\d+\]|cfg_in_valid|cfg_out_ready",
    "scan_in": r"scan_in\[\d+\]",
}
FIGURES = ["clock_to_output_max", "clock_to_output_min", "setup", "hold", "insertion_min", "insertion_max"]
ORDER = list(GROUP_ARCS) + ["line_clk_tree", "ctrl_clk_tree"]

failures = []


def fail(message):
    failures.append(message)
    print(f"Check: FAIL {message}")


def read_figures(path):
    """{(group, figure): {port: value or None}} of one session's file."""
    figures = {}
    if not path.is_file():
        fail(f"no figures in {path}")
        return figures
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[3] not in FIGURES:
            fail(f"{path}:{number} does not parse: {line!r}")
            continue
        group, port, _clock, figure, value = fields
        figures.setdefault((group, figure), {})[port] = None if value == "none" else float(value)
    return figures


def worst(figure, values):
    return min(values) if figure in ("clock_to_output_min", "insertion_min") else max(values)


def corner_conditions(corner):
    """Temperature and voltage that a corner's name gives, ss_100C_1v60 -> (100, 1.6)."""
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        sys.exit(f"Check: FAIL corner name {corner} does not parse")
    sign = -1 if match.group(1) else 1
    return sign * float(match.group(2)), float(f"{match.group(3)}.{match.group(4)}")


def clock_tree(text, path):
    """{(CLOCK_tree, insertion_min or _max): {clock: ns}} of a view's rising clock edge at zero input slew."""
    templates = {match.group(1): [float(value) for value in match.group(2).split(",")]
                 for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    figures = {}
    for clock in re.findall(r'^\s*pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;', text, re.M):
        start = text.index(f'pin("{clock}")')
        following = re.compile(r'^\s*(pin|bus)\(', re.M).search(text, start + 1)
        body = text[start:following.start() if following else len(text)]
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"", body)
            if not arc or arc.group(1) not in templates or templates[arc.group(1)][0] != 0:
                fail(f"{path.name}: no {kind}_clock_tree_path arc at zero slew on {clock}")
                continue
            figures.setdefault((f"{clock}_tree", f"insertion_{kind}"), {})[clock] = float(arc.group(2).split(",")[0])
    return figures


def liberty_arcs(path):
    """{pin: set of timing types} of a view, and its nominal temperature and voltage."""
    text = path.read_text()
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        arcs[pin.group(1)] = set(re.findall(r"timing_type\s*:\s*(\w+)", text[pin.end():end]))
    return arcs, (float(temperature.group(1)) if temperature else None,
                  float(voltage.group(1)) if voltage else None)


def check_liberty(views, corner):
    """Clock tree figures of a view, after its arcs and conditions are checked."""
    path = views / f"{DESIGN}.{corner}.lib"
    if not path.is_file():
        fail(f"no view {path}")
        return {}
    arcs, (temperature, voltage) = liberty_arcs(path)
    wanted_temperature, wanted_voltage = corner_conditions(corner)
    if temperature != wanted_temperature or voltage is None or abs(voltage - wanted_voltage) > 1e-6:
        fail(f"{path.name} was written at {temperature} C and {voltage} V, not at {corner}")
    for group, kinds in GROUP_ARCS.items():
        ports = [pin for pin in arcs if re.fullmatch(GROUP_PORTS[group], pin)]
        if not ports:
            fail(f"{path.name} has no {group} pins")
            continue
        without = [pin for pin in ports if not kinds <= arcs[pin]]
        if len(without) == len(ports):
            fail(f"{path.name} has no timing arcs for {group} ({' and '.join(sorted(kinds))})")
        elif without:
            fail(f"{path.name}: {len(without)} of {len(ports)} {group} pins lack "
                 f"{' or '.join(sorted(kinds))}, such as {without[0]}")
    return clock_tree(path.read_text(), path)


def sdc_commands(path):
    """Commands of an SDC file, each with its continuation lines joined."""
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        pending += line + "\n"
        if not line.endswith("\\"):
            commands.append(pending)
            pending = ""
    return commands + ([pending] if pending else [])


def check_sdc(views, name):
    func = views / f"{name}.func.sdc"
    derived = views / f"{name}.views.sdc"
    if not func.is_file() or not derived.is_file():
        fail(f"missing {func} or {derived}")
        return
    derived_commands = sdc_commands(derived)
    drivers = [command for command in derived_commands if command.startswith("set_driving_cell")]
    if drivers:
        fail(f"{derived.name} has {len(drivers)} set_driving_cell commands, such as {drivers[0][:100].strip()}")
    func_commands = [command for command in sdc_commands(func) if not command.startswith("set_driving_cell")]
    if func_commands != [command for command in derived_commands if not command.startswith("set_driving_cell")]:
        fail(f"{derived.name} differs from {func.name} in more than its driving cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--figures", type=Path, required=True, help="folder of block.CORNER.txt and model.CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--source", default="", help="build named in the report's head")
    parser.add_argument("--sdc-name", default=DESIGN, help="name of the SDC views, NAME.func.sdc and NAME.views.sdc")
    arguments = parser.parse_args()

    check_sdc(arguments.views, arguments.sdc_name)
    block = {corner: read_figures(arguments.figures / f"block.{corner}.txt") for corner in arguments.corners}
    model = {corner: read_figures(arguments.figures / f"model.{corner}.txt") for corner in arguments.corners}

    rows = []
    for corner in arguments.corners:
        model[corner].update(check_liberty(arguments.views, corner))
        for group, kinds in GROUP_ARCS.items():
            figures = ["setup", "hold"] if "setup_rising" in kinds else ["clock_to_output_max", "clock_to_output_min"]
            for figure in figures:
                if not block[corner].get((group, figure)):
                    fail(f"no block figures for {group} {figure} at {corner}")
        for clock in ("line_clk", "ctrl_clk"):
            for figure in ("insertion_min", "insertion_max"):
                if not block[corner].get((f"{clock}_tree", figure)):
                    fail(f"no block figures for {clock}_tree {figure} at {corner}")
        for key in sorted(block[corner], key=lambda key: (ORDER.index(key[0]) if key[0] in ORDER else len(ORDER), FIGURES.index(key[1]))):
            group, figure = key
            own = block[corner][key]
            view = model[corner].get(key, {})
            unmatched = sorted(set(own) ^ set(view))
            missing = sorted(port for port in own if own[port] is None or view.get(port) is None)
            if unmatched or missing:
                fail(f"{corner} {group} {figure}: no figure for {(unmatched + missing)[0]}"
                     f" and {len(set(unmatched + missing)) - 1} more ports")
                rows.append((corner, group, figure, None, None, None, None, "", "FAIL"))
                continue
            differences = {port: view[port] - own[port] for port in own}
            port = max(differences, key=lambda name: abs(differences[name]))
            block_worst = worst(figure, own.values())
            model_worst = worst(figure, view.values())
            verdict = "ok"
            if abs(differences[port]) > arguments.tolerance + 1e-9:
                verdict = "FAIL"
                fail(f"{corner} {group} {figure}: the view gives {view[port]:.4f} ns at {port}, "
                     f"the block {own[port]:.4f} ns, {differences[port] * 1000:+.1f} ps")
            rows.append((corner, group, figure, block_worst, model_worst, model_worst - block_worst,
                         differences[port], port, verdict))

    # A view that holds another corner's figures lies nearer that corner's
    # block than its own.
    for corner in arguments.corners:
        for key, view in model[corner].items():
            distances = {}
            for other in arguments.corners:
                own = block[other].get(key, {})
                pairs = [(view[port], own[port]) for port in view
                         if view[port] is not None and own.get(port) is not None]
                if pairs:
                    distances[other] = sum(abs(a - b) for a, b in pairs) / len(pairs)
            if corner in distances and min(distances, key=distances.get) != corner:
                nearest = min(distances, key=distances.get)
                fail(f"the {corner} view's {key[0]} {key[1]} lies nearer the block at {nearest} "
                     f"({distances[nearest] * 1000:.0f} ps) than at {corner} ({distances[corner] * 1000:.0f} ps)")

    # Table
    lines = [
        f"Port timing of the views against the block, {arguments.source}",
        f"Figures in ns at the pins, clock edge at the clock pin, no port delay or uncertainty; "
        f"tolerance {arguments.tolerance * 1000:.0f} ps on each port",
        "",
        f"{'corner':<13} {'group':<14} {'figure':<20} {'block':>8} {'view':>8} {'diff':>8} "
        f"{'worst_port_diff':>16}  {'at':<18} verdict",
    ]
    for corner, group, figure, own, view, difference, port_difference, port, verdict in rows:
        numbers = ["-" if value is None else f"{round(value, 4) + 0.0:.4f}" for value in (own, view, difference, port_difference)]
        lines.append(f"{corner:<13} {group:<14} {figure:<20} {numbers[0]:>8} {numbers[1]:>8} {numbers[2]:>8} "
                     f"{numbers[3]:>16}  {port:<18} {verdict}")
    lines.append("")
    lines += [f"FAIL {message}" for message in failures]
    lines.append(f"Check: {'FAIL ' + str(len(failures)) + ' faults' if failures else 'views agree with the block'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:3 + len(rows) + 1]))
    if failures:
        print(f"Check: {len(failures)} faults in the timing views, table in {arguments.report}")
        sys.exit(1)
    print(f"Check: the timing views agree with the block within {arguments.tolerance * 1000:.0f} ps, "
          f"table in {arguments.report}")


if __name__ == "__main__":
    main()
