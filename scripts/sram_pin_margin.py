#!/usr/bin/env python3
"""Setup and hold of the SRAM macro's input capture flop against pin slews, by circuit simulation."""

import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_NETLIST = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice"
KIT_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib" / f"{MACRO}_TT_1p8V_25C.lib"
MODELS = PDK_ROOT / "sky130A/libs.tech/combined/sky130.lib.spice"
FLOP = "sky130_fd_bd_sram__openram_dff"
OUTPUT_PINS = ("Z",)

CORNERS = {
    "ss_100C_1v60": ("ss", 100, 1.60),
    "tt_025C_1v80": ("tt", 25, 1.80),
    "ff_n40C_1v95": ("ff", -40, 1.95),
}
D_SLEWS = (0.04, 0.1, 0.2, 0.5, 1.0, 1.5)
CLK_SLEWS = (0.04, 0.15, 0.3)
BASE_SLEW = 0.04

# Liberty slew thresholds of the macro (10% to 90%)
SLEW_SPAN = 0.8

# Stimulus times (ns)
CLOCK_EDGE = 3.6
SETTLE = 1.8
SAFE_OFFSET = 2.5
UNSAFE_SETUP = -1.5
UNSAFE_HOLD = -2.5
FIRST_STEP = 0.01
RESOLUTION = 0.001

# A 20 ps print step moved results by 2 ps at most against 5 ps, at half the run time
TIME_STEP = "20p"

TASK_BUDGET_S = 3600


class MarginError(Exception):
    pass


# Kit netlist

def read_subcircuits(path):
    cells = {}
    name = None
    for line in Path(path).read_text().splitlines(keepends=True):
        head = re.match(r"\.subckt\s+(\S+)\s*(.*)", line, re.I)
        if head:
            name = head.group(1)
            cells[name] = {"pins": head.group(2).split(), "lines": [line]}
            continue
        if name:
            cells[name]["lines"].append(line)
            if re.match(r"\.ends", line, re.I):
                name = None
    return cells


def instances(cell):
    for line in cell["lines"]:
        if line[:1] in "xX":
            words = [word for word in line.split() if "=" not in word]
            yield words[0], words[-1], words[1:-1]


def flop_count(cells, name):
    if name == FLOP:
        return 1
    if name not in cells:
        return 0
    return sum(flop_count(cells, child) for _, child, _ in instances(cells[name]))


def with_dependencies(cells, names):
    order = []

    def visit(name):
        if name in order or name not in cells:
            return
        for _, child, _ in instances(cells[name]):
            visit(child)
        order.append(name)

    for name in names:
        visit(name)
    return order


def clock_tree(cells, port):
    """Driver from clk<port> to clk_buf<port>, flops on clk_buf<port> and the other gates it feeds."""
    top = cells[MACRO]
    net = f"clk_buf{port}"
    flops = 0
    gates = []
    driver = None
    for _, child, nets in instances(top):
        if net not in nets:
            continue
        if child.startswith("control_logic"):
            control = cells[child]
            local = dict(zip(nets, control["pins"]))
            inner, clock_pin = local[net], local[f"clk{port}"]
            for _, part, part_nets in instances(control):
                if part_nets[:2] == [clock_pin, inner]:
                    driver = part
                elif inner in part_nets:
                    count = flop_count(cells, part)
                    if count:
                        flops += count
                    else:
                        pins = cells[part]["pins"]
                        gates.append((part, pins[part_nets.index(inner)], pins))
        else:
            flops += flop_count(cells, child)
    if driver is None or flops < 2:
        raise MarginError(f"no clock driver or flops found on {net} in {MACRO}")
    return driver, flops, gates


def write_cells(cells, names, path):
    path.write_text("".join("".join(cells[name]["lines"]) for name in with_dependencies(cells, names)))


# Deck

def deck_text(cells_path, corner, port_tree, rising_q):
    section, temperature, vdd = CORNERS[corner]
    driver, flops, gates = port_tree
    start = 0.0 if rising_q else vdd
    lines = [
        f"* SRAM capture flop with its clock driver, {corner}",
        f'.lib "{MODELS}" {section}',
        f'.include "{cells_path}"',
        f".temp {temperature}",
        f"Vsupply vdd 0 {vdd}",
        f"Vclk clk 0 PWL(0 0 1n 0 1.1n {vdd})",
        f"Vd d 0 PWL(0 {start} 1n {start})",
        f"Xdriver clk clk_buf vdd 0 {driver}",
        f"Xcapture d q clk_buf vdd 0 {FLOP}",
        "Xq_bar q q_bar vdd 0 pinv_2",
        "Xq_buffer q_bar q_buffer vdd 0 pinv_3",
        f"Xfanout 0 fanout_q clk_buf vdd 0 {FLOP} m={flops - 1}",
    ]
    # Other inputs of the gates on clk_buf high, outputs open
    for index, (gate, clock_pin, pins) in enumerate(gates):
        nets = []
        for pin in pins:
            if pin in ("vdd", "gnd"):
                nets.append({"vdd": "vdd", "gnd": "0"}[pin])
            elif pin == clock_pin:
                nets.append("clk_buf")
            else:
                nets.append(f"gate{index}_{pin.lower()}")
        lines.append(f"Xgate{index} {' '.join(nets)} {gate}")
        lines += [f"Vgate{index}_{pin.lower()} gate{index}_{pin.lower()} 0 {vdd}"
                  for pin in pins if pin not in ("vdd", "gnd", clock_pin) + OUTPUT_PINS]
    lines += [f".ic v(q)={start} v(xcapture.on)={vdd - start}", ".end", ""]
    return "\n".join(lines)


# Simulator session

class Session:
    def __init__(self, deck, log_path):
        self.log = open(log_path, "w")
        self.process = subprocess.Popen(
            ["ngspice", "-p"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT, text=True, bufsize=1, cwd=deck.parent)
        self.count = 0
        self.timer = threading.Timer(TASK_BUDGET_S, self.process.kill)
        self.timer.start()
        output = self.command(f"source {deck.name}")
        if any("rror" in line for line in output):
            raise MarginError(f"{deck}: the simulator could not load the deck")

    def command(self, text):
        self.count += 1
        marker = f"@@end{self.count}"
        self.log.write(f"> {text}\n")
        try:
            self.process.stdin.write(f"{text}\necho {marker}\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            raise MarginError("the simulator ended early")
        output = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise MarginError("the simulator ended early or ran out of time")
            if line.strip() == marker:
                return output
            output.append(line.rstrip())
            self.log.write(line)

    def close(self):
        self.timer.cancel()
        try:
            self.process.stdin.write("quit\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            pass
        self.process.wait(timeout=30)
        self.log.close()


def measured(output, name):
    for line in output:
        match = re.match(rf"{name}\s*=\s*(\S+)", line.strip())
        if match:
            return float(match.group(1))
    return None


# Search

class Flop:
    """One simulator session for a port, corner and starting Q level."""

    def __init__(self, session, vdd, rising_q, push_out):
        self.session = session
        self.vdd = vdd
        self.rising_q = rising_q
        self.push_out = push_out

    def trial(self, kind, d_slew, clk_slew, offset, deadline=None):
        vdd = self.vdd
        low, high = (0.0, vdd) if self.rising_q else (vdd, 0.0)
        clock_ramp = clk_slew / SLEW_SPAN
        data_ramp = d_slew / SLEW_SPAN
        clock = [0, 0, CLOCK_EDGE - clock_ramp / 2, 0, CLOCK_EDGE + clock_ramp / 2, vdd]

        # Setup: D leaves the old level before the edge. Hold: D holds the new level and returns after the edge.
        if kind == "setup":
            centre, before, after = CLOCK_EDGE - offset, low, high
        else:
            centre, before, after = CLOCK_EDGE + offset, high, low
        data = [0, before, centre - data_ramp / 2, before, centre + data_ramp / 2, after]
        if centre - data_ramp / 2 <= 0:
            raise MarginError(f"{kind} offset {offset} ns puts the D edge before the start of the run")

        stop = CLOCK_EDGE + SETTLE
        run = self.session.command
        run(f"alter @vclk[pwl] = [ {pwl(clock)} ]")
        run(f"alter @vd[pwl] = [ {pwl(data)} ]")
        output = run(f"tran {TIME_STEP} {stop}n")
        if any(re.search(r"(?i)timestep too small|singular|aborted|error", line) for line in output):
            raise MarginError(f"the transient failed at {kind} offset {offset} ns: " + " / ".join(output[-3:]))
        crossing = measured(run(f"meas tran tq when v(q)={vdd / 2} cross=LAST"), "tq")
        final = measured(run(f"meas tran qend find v(q) at={stop - 0.01}n"), "qend")
        run("destroy all")
        if final is None:
            raise MarginError("the final Q level could not be measured")
        delay = None if crossing is None else crossing * 1e9 - CLOCK_EDGE
        settled = abs(final - high) < 0.1 * vdd
        passed = settled and delay is not None and (deadline is None or delay <= deadline)
        return passed, delay

    def search(self, kind, d_slew, clk_slew, guess):
        passed, reference = self.trial(kind, d_slew, clk_slew, SAFE_OFFSET)
        if not passed:
            raise MarginError(f"the flop never captures: {kind}, D slew {d_slew} ns, CLK slew {clk_slew} ns, "
                              f"D steady from {SAFE_OFFSET} ns around the edge")
        deadline = self.push_out * reference if self.push_out else None
        unsafe = UNSAFE_SETUP if kind == "setup" else UNSAFE_HOLD

        def passes(offset):
            return self.trial(kind, d_slew, clk_slew, offset, deadline)[0]

        if guess is None:
            if passes(unsafe):
                raise MarginError(f"no failing {kind} offset: {kind}, D slew {d_slew} ns, CLK slew {clk_slew} ns")
            failing, passing = unsafe, SAFE_OFFSET
        else:
            guess = min(max(guess, unsafe), SAFE_OFFSET)
            step = FIRST_STEP
            if passes(guess):
                passing, failing = guess, None
                while failing is None:
                    probe = max(passing - step, unsafe)
                    if passes(probe):
                        if probe == unsafe:
                            raise MarginError(f"no failing {kind} offset: {kind}, D slew {d_slew} ns, "
                                              f"CLK slew {clk_slew} ns")
                        passing = probe
                    else:
                        failing = probe
                    step *= 2
            else:
                failing, passing = guess, None
                while passing is None:
                    probe = min(failing + step, SAFE_OFFSET)
                    if probe == SAFE_OFFSET or passes(probe):
                        passing = probe
                    else:
                        failing = probe
                    step *= 2

        for _ in range(40):
            if passing - failing <= RESOLUTION:
                return passing, reference
            middle = (passing + failing) / 2
            if passes(middle):
                passing = middle
            else:
                failing = middle
        raise MarginError(f"{kind} search did not converge: D slew {d_slew} ns, CLK slew {clk_slew} ns")


def pwl(values):
    return " ".join(f"{value:.6g}n" if index % 2 == 0 else f"{value:.6g}" for index, value in enumerate(values))


def next_guess(found, d_slew, first):
    """Straight-line guess from the last two D slews, else the last result, else the first point's."""
    if len(found) >= 2:
        (slew_a, value_a), (slew_b, value_b) = found[-2:]
        return value_b + (value_b - value_a) * (d_slew - slew_b) / (slew_b - slew_a)
    if found:
        return found[-1][1]
    return first


def characterize(task):
    deck, log_path, corner, port, rising_q, d_slews, clk_slews, push_out = task
    vdd = CORNERS[corner][2]
    session = Session(deck, log_path)
    rows = []
    try:
        flop = Flop(session, vdd, rising_q, push_out)
        for kind in ("setup", "hold"):
            edge = ("rise" if rising_q else "fall") if kind == "setup" else ("fall" if rising_q else "rise")
            first = None
            for clk_slew in clk_slews:
                found = []
                for d_slew in d_slews:
                    value, reference = flop.search(kind, d_slew, clk_slew, next_guess(found, d_slew, first))
                    found.append((d_slew, value))
                    rows.append({"port": port, "corner": corner, "clk_slew": clk_slew, "d_slew": d_slew,
                                 "arc": f"{kind}_{edge}", "value": value, "clk_to_q": reference})
                first = found[0][1]
    finally:
        session.close()
    return rows


# Results

ARCS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def tabulate(rows):
    table = {}
    for row in rows:
        key = (row["port"], row["corner"], row["clk_slew"], row["d_slew"])
        table.setdefault(key, {})[row["arc"]] = row
    return table


def write_csv(table, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "corner", "clk_slew_ns", "d_slew_ns"]
                        + [f"{arc}_ns" for arc in ARCS] + [f"{arc}_delta_ns" for arc in ARCS]
                        + ["clk_to_q_rise_ns", "clk_to_q_fall_ns"])
        for key in sorted(table):
            port, corner, clk_slew, d_slew = key
            base = table.get((port, corner, BASE_SLEW, BASE_SLEW))
            point = table[key]
            values = [point[arc]["value"] for arc in ARCS]
            deltas = [point[arc]["value"] - base[arc]["value"] for arc in ARCS]
            writer.writerow([port, corner, clk_slew, d_slew] + [f"{value:.4f}" for value in values]
                            + [f"{delta:.4f}" for delta in deltas]
                            + [f"{point['setup_rise']['clk_to_q']:.4f}", f"{point['setup_fall']['clk_to_q']:.4f}"])


def margins(table):
    worst = {"setup": None, "hold": None}
    for key, point in table.items():
        port, corner, clk_slew, d_slew = key
        base = table[(port, corner, BASE_SLEW, BASE_SLEW)]
        for arc in ARCS:
            kind = arc.split("_")[0]
            delta = point[arc]["value"] - base[arc]["value"]
            if worst[kind] is None or delta > worst[kind][0]:
                worst[kind] = (delta, arc, key)
    return worst


def rounded_up(delta):
    return max(0.0, math.ceil(round(delta * 100, 6)) / 100)


def view_constraints(path):
    """Largest setup and hold value of the Liberty view's input pins."""
    text = Path(path).read_text()
    found = {}
    for kind in ("setup", "hold"):
        values = []
        for match in re.finditer(rf"timing_type\s*:\s*{kind}_rising;(.*?)\n\s*\}}\s*\n\s*\}}", text, re.S):
            for table in re.findall(r"values\(([^;]*)\);", match.group(1)):
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*", table)]
        if not values:
            raise MarginError(f"{path} has no {kind}_rising tables")
        found[kind] = max(values)
    return found


def read_csv(path):
    rows = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            for index, arc in enumerate(ARCS):
                rows.append({"port": int(record["port"]), "corner": record["corner"],
                             "clk_slew": float(record["clk_slew_ns"]), "d_slew": float(record["d_slew_ns"]),
                             "arc": arc, "value": float(record[f"{arc}_ns"]),
                             "clk_to_q": float(record["clk_to_q_rise_ns" if index % 2 == 0 else "clk_to_q_fall_ns"])})
    return rows


def rst_table(head, body):
    widths = [max(len(row[index]) for row in [head] + body) for index in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


def write_rst(table, worst, view, path):
    ports = sorted({key[0] for key in table})
    corners = [corner for corner in CORNERS if any(key[1] == corner for key in table)]
    clk_slews = sorted({key[2] for key in table})
    d_slews = sorted({key[3] for key in table})

    def worst_of(kind, corner, clk_slew, d_slew, delta):
        values = []
        for port in ports:
            for arc in ARCS:
                if arc.startswith(kind):
                    value = table[(port, corner, clk_slew, d_slew)][arc]["value"]
                    if delta:
                        value -= table[(port, corner, BASE_SLEW, BASE_SLEW)][arc]["value"]
                    values.append(value)
        return max(values)

    lines = []
    for delta in (False, True):
        head = ["Corner", "D slew"] + [f"{kind.capitalize()}, CLK {slew:g}" for kind in ("setup", "hold") for slew in clk_slews]
        body = []
        for corner in corners:
            for d_slew in d_slews:
                cells = [corner, f"{d_slew:g}"]
                for kind in ("setup", "hold"):
                    for clk_slew in clk_slews:
                        value = worst_of(kind, corner, clk_slew, d_slew, delta)
                        cells.append(f"{value * 1000:+.0f}" if delta else f"{value:.3f}")
                body.append(cells)
        lines += rst_table(head, body)
    for kind in ("setup", "hold"):
        delta, arc, key = worst[kind]
        lines.append(f"{kind.capitalize()}: largest rise {delta * 1000:.1f} ps ({arc}, port {key[0]}, {key[1]}, "
                     f"CLK slew {key[2]:g} ns, D slew {key[3]:g} ns), margin {rounded_up(delta):.2f} ns.")
    for kind in ("setup", "hold"):
        value, arc, key = max((point[arc]["value"], arc, key) for key, point in table.items()
                              for arc in ARCS if arc.startswith(kind))
        lines.append(f"{kind.capitalize()}: largest value {value:.3f} ns ({arc}, port {key[0]}, {key[1]}, "
                     f"CLK slew {key[2]:g} ns, D slew {key[3]:g} ns) against the view's {view[kind]:.3f} ns, "
                     f"{'short by' if value > view[kind] else 'covered with'} {abs(value - view[kind]) * 1000:.0f} ps.")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(KIT_NETLIST), help="transistor netlist of the macro")
    parser.add_argument("--liberty", default=str(KIT_LIBERTY), help="the macro's Liberty view")
    parser.add_argument("--out", default="build/sram_margin")
    parser.add_argument("--tables-only", action="store_true", help="write the summary from an earlier run's CSV")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--push-out", type=float, default=1.10,
                        help="clock to Q limit as a multiple of its value with D steady, 0 for a correct Q alone")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--ports", default="0,1")
    parser.add_argument("--d-slews", default=",".join(map(str, D_SLEWS)))
    parser.add_argument("--clk-slews", default=",".join(map(str, CLK_SLEWS)))
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    ports = [int(port) for port in arguments.ports.split(",")]
    d_slews = [float(slew) for slew in arguments.d_slews.split(",")]
    clk_slews = [float(slew) for slew in arguments.clk_slews.split(",")]
    if BASE_SLEW not in d_slews or BASE_SLEW not in clk_slews:
        sys.exit(f"error: the slew lists must hold the {BASE_SLEW} ns reference point")
    out = Path(arguments.out)
    try:
        view = view_constraints(arguments.liberty)
    except (OSError, MarginError) as error:
        sys.exit(f"error: {error}")
    if arguments.tables_only:
        report(read_csv(out / "pin_margin.csv"), view, out, rewrite=False)
        return
    (out / "decks").mkdir(parents=True, exist_ok=True)

    # Cells copied from the kit netlist for this run
    try:
        cells = read_subcircuits(arguments.netlist)
        trees = {port: clock_tree(cells, port) for port in ports}
    except (OSError, KeyError, MarginError) as error:
        sys.exit(f"error: {arguments.netlist}: {error}")
    names = [FLOP, "pinv_2", "pinv_3"] + [tree[0] for tree in trees.values()] \
        + [gate[0] for tree in trees.values() for gate in tree[2]]
    for name in names:
        if name not in cells:
            sys.exit(f"error: {arguments.netlist} has no subcircuit {name}")
    cells_path = (out / "decks" / "cells.sp").resolve()
    write_cells(cells, names, cells_path)
    for port, (driver, flops, gates) in trees.items():
        print(f"port {port}: clk{port} -> {driver} -> clk_buf{port}, {flops} flops, "
              f"gates {', '.join(f'{gate}.{pin}' for gate, pin, _ in gates)}")

    tasks = []
    for corner in corners:
        for port in ports:
            for rising_q in (True, False):
                name = f"port{port}_{corner}_{'q_rise' if rising_q else 'q_fall'}"
                deck = out / "decks" / f"{name}.sp"
                deck.write_text(deck_text(cells_path, corner, trees[port], rising_q))
                tasks.append((deck, out / "decks" / f"{name}.log", corner, port, rising_q, d_slews, clk_slews,
                              arguments.push_out))

    rows, failures = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(characterize, task): task for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            deck = futures[future][0]
            try:
                rows += future.result()
                print(f"done {deck.stem}", flush=True)
            except (MarginError, OSError, subprocess.SubprocessError) as error:
                failures.append(f"{deck.stem}: {error}")
                print(f"error: {deck.stem}: {error}", flush=True)
    if failures:
        sys.exit(f"error: {len(failures)} of {len(tasks)} runs gave no result, so no margin is derived")

    report(rows, view, out, rewrite=True)


def report(rows, view, out, rewrite):
    table = tabulate(rows)
    if rewrite:
        write_csv(table, out / "pin_margin.csv")
    write_rst(table, margins(table), view, out / "pin_margin.rst")
    print((out / "pin_margin.rst").read_text(), end="")


if __name__ == "__main__":
    main()
