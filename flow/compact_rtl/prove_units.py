"""Sequential equivalence of the compact derivative's RTL units with release 1.4's"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

CLOCK_GATE_MODEL = Path(__file__).resolve().parent / "clock_gate_model.sv"


def declarations(path):
    text = path.read_text()
    return re.findall(r"^\s*module\s+(\w+)", text, re.M), re.findall(r"^\s*package\s+(\w+)", text, re.M)


def units_to_prove(release, derivative, always):
    units, faults, changed_packages = [], [], []
    names = sorted({p.name for p in release.glob("*.sv")} | {p.name for p in derivative.glob("*.sv")})
    for name in names:
        old, new = release / name, derivative / name
        if not new.exists():
            faults.append(f"{name} is in release 1.4's RTL but not in the derivative's")
            continue
        if not old.exists():
            faults.append(f"{name} is in the derivative's RTL but not in release 1.4's")
            continue
        if old.read_bytes() == new.read_bytes():
            continue
        modules, packages = declarations(new)
        if declarations(old) != (modules, packages):
            faults.append(f"{name} declares other modules or packages than release 1.4's")
            continue
        units += [(module, name) for module in modules]
        changed_packages += packages

    # A changed package puts every module that uses it under proof
    for package in changed_packages:
        for path in sorted(derivative.glob("*.sv")):
            if re.search(rf"\b{package}::", path.read_text()):
                units += [(module, path.name) for module in declarations(path)[0]]

    units += [(module, f"{module}.sv") for module in always]
    return list(dict.fromkeys(units)), faults


def read_unit(rtl, module, file_name, name):
    # The library clock gate is replaced by a latch model, which formalff
    # turns into an enable on the flops behind it. That enable keeps an x
    # for the latch's closed phase, which one step a cycle never reads, and
    # it is dropped before it becomes a free input of each copy.
    packages = " ".join(str(p) for p in sorted(rtl.glob("*_pkg.sv")))
    return [
        f"read_slang --ignore-assertions --top {module} {packages} {CLOCK_GATE_MODEL} {rtl / file_name} --libdir {rtl}",
        f"hierarchy -top {module}",
        "flatten",
        f"hierarchy -top {module}",
        "opt -keepdc -fast",
        "formalff -declockgate",
        f"opt_expr -mux_undef a:src=*{CLOCK_GATE_MODEL.name}*",
        "opt_clean",
        f"rename {module} {name}",
    ]


def build_miter(release, derivative, module, file_name, work):
    script = read_unit(release, module, file_name, "release") + ["design -stash release"]
    script += read_unit(derivative, module, file_name, "derivative")
    script += [
        "design -copy-from release -as release release",
        "miter -equiv -flatten release derivative miter",
        "hierarchy -top miter",
        "write_rtlil miter.il",
        "write_json miter.json",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None
    return json.loads((work / "miter.json").read_text())["modules"]["miter"]


def unhandled_cells(miter, clock):
    # One step a cycle models flops on the rising edge of the unit's clock,
    # those behind its gates included, and nothing else that stores.
    clock_bits = miter["ports"].get(f"in_{clock}", {}).get("bits", [])
    names = {}
    for name, net in sorted(miter["netnames"].items(), key=lambda item: (not item[0].startswith("in_"), len(item[0]))):
        shown = name[3:] if name.startswith("in_") else name
        for index, bit in enumerate(net["bits"]):
            if not name.startswith("$"):
                names.setdefault(bit, shown if len(net["bits"]) == 1 else f"{shown}[{index}]")

    found = set()
    for cell_name, cell in miter["cells"].items():
        kind, pins = cell["type"], cell["connections"]
        parameters = {key: int(str(value), 2) for key, value in cell["parameters"].items()
                      if key in ("WR_PORTS", "CLK_ENABLE", "CLK_POLARITY")}
        if "latch" in kind or kind.startswith(("$sr", "$_SR_")):
            found.add(f"latch {cell_name}")
        elif kind.startswith("$memwr") or (kind in ("$mem", "$mem_v2") and parameters.get("WR_PORTS")):
            found.add(f"written memory {cell_name}")
        elif "CLK" in pins and ("ff" in kind or parameters.get("CLK_ENABLE")):
            if any(bit not in clock_bits for bit in pins["CLK"]):
                found.add("clock " + ", ".join(sorted({names.get(bit, str(bit)) for bit in pins["CLK"]})))
            elif not parameters.get("CLK_POLARITY", 1):
                found.add(f"falling edge {cell_name}")
    return sorted(found)


def write_harness(inputs, reset, work):
    lines = ["module proof ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {name}" for name, width in inputs.items()))
    lines += [
        ");",
        "",
        "  wire trigger;",
        "  reg started = 1'b0;",
        "",
        "  miter u_miter (",
    ]
    lines.append(",\n".join([f"    .in_{name}({name})" for name in inputs] + ["    .trigger(trigger)"]))
    lines += [
        "  );",
        "",
        "  always @($global_clock)",
        "    started <= 1'b1;",
        "",
    ]

    # Reset in the first cycle
    if reset in inputs:
        lines += [
            "  always @*",
            "    if (!started)",
            f"      assume (!{reset});",
            "",
        ]

    lines += [
        "  always @*",
        "    assert (!trigger);",
        "",
        "endmodule",
    ]
    (work / "harness.sv").write_text("\n".join(lines) + "\n")


def write_jobs(work, inputs, clock, reset, depth, timeout):
    # The flops start in the state that one reset cycle gives, so that the
    # two copies' registers can be paired by induction. Flops without a
    # reset keep a free start value in each copy.
    script = ["read_rtlil miter.il"]
    if clock in inputs and reset in inputs:
        script.append(f"sim -clock in_{clock} -resetn in_{reset} -n 1 -rstlen 3 -w miter")
    script += ["read_verilog -formal -sv harness.sv", "prep -top proof"]
    jobs = {
        "prove": ["mode prove"],
        "bmc": ["mode bmc", f"depth {depth}"],
    }
    engines = {"prove": "abc scorr; pdr", "bmc": "abc bmc3"}
    for name, options in jobs.items():
        (work / f"{name}.sby").write_text("\n".join([
            "[options]",
            *options,
            f"timeout {timeout}",
            "",
            "[engines]",
            engines[name],
            "",
            "[script]",
            *script,
            "",
            "[files]",
            "miter.il",
            "harness.sv",
            "",
        ]))


class Task:
    """One task of the job, run by sby in a process group of its own"""

    def __init__(self, work, name):
        self.work, self.name = work, name
        self.run = work / name
        self.log = open(work / f"{name}.log", "w")
        self.process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=work, stdout=self.log,
                                        stderr=subprocess.STDOUT, start_new_session=True)
        self.outcome = None

    def poll(self):
        if self.outcome is None and self.process.poll() is not None:
            self.log.close()
            text = (self.work / f"{self.name}.log").read_text()
            status = (self.run / "status").read_text().split() if (self.run / "status").exists() else ["NONE"]
            done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
            self.outcome = done[0][0] if len(done) == 1 and done[0][0] == status[0] else "UNPARSED"
            if self.outcome == "PASS" and self.process.returncode != 0:
                self.outcome = "UNPARSED"
        return self.outcome

    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGTERM)
            self.process.wait()
        self.log.close()

    def trace_steps(self):
        for trace in sorted(self.run.glob("engine_*/trace.yw")):
            try:
                return len(json.loads(trace.read_text())["steps"]) or None
            except (ValueError, KeyError):
                pass
        return None


def run_tasks(work, timeout, grace):
    """The proof and the bounded search side by side, until one decides"""
    proof, search = Task(work, "prove"), Task(work, "bmc")
    ended = None
    deadline = time.monotonic() + timeout + grace
    try:
        while True:
            time.sleep(1)
            if time.monotonic() > deadline:
                return "TIMEOUT", proof
            if search.poll() == "FAIL":
                return "FAIL", search
            if proof.poll() == "PASS":
                return "PASS", proof
            if proof.poll() is not None:
                ended = ended or time.monotonic()
                if search.poll() is not None or time.monotonic() - ended > grace:
                    return proof.poll(), proof
    finally:
        proof.stop()
        search.stop()


def prove(release, derivative, module, file_name, work, clock, reset, depth, timeout):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()

    miter = build_miter(release, derivative, module, file_name, work)
    if miter is None:
        return False, f"Check: FAIL {module}: the two versions could not be read or paired (log {work / 'miter.log'})"
    unhandled = unhandled_cells(miter, clock)
    if unhandled:
        return False, f"Check: FAIL {module}: the proof cannot model {'; '.join(unhandled)}"

    inputs = {name[3:]: len(port["bits"]) for name, port in miter["ports"].items()
              if port["direction"] == "input"}
    write_harness(inputs, reset, work)
    write_jobs(work, inputs, clock, reset, depth, timeout)

    # Signal correspondence pairs the two copies' registers and logic by
    # induction, and PDR proves what it leaves at every depth. The bounded
    # search beside it finds a shallow difference faster, and the shortest
    # counterexample.
    outcome, task = run_tasks(work, timeout, grace=120)
    seconds = time.monotonic() - start
    if outcome == "PASS":
        return True, f"Check: {module} equals release 1.4's from reset at every depth, closed by induction ({seconds:.0f} s)"
    if outcome != "FAIL":
        return False, f"Check: FAIL {module}: the proof is undecided ({outcome}, log {work / 'prove.log'})"
    steps = task.trace_steps()
    if not steps:
        return False, f"Check: FAIL {module} differs from release 1.4's, but the counterexample is unreadable (log {work / (task.name + '.log')})"
    return False, (f"Check: FAIL {module} differs from release 1.4's, counterexample of depth {steps} cycles: "
                   f"outputs differ in cycle {steps - 1} after the reset cycle ({task.name}, {seconds:.0f} s, "
                   f"trace {task.run / 'engine_0' / 'trace.vcd'})")


def check_netlist(command, release, derivative, module, file_name, work, clock, reset, timeout):
    """The equivalence check of the derivative's unit, synthesized, against release 1.4's RTL"""
    work.mkdir(parents=True, exist_ok=True)
    arguments = shlex.split(command) + [module, file_name, str(release), str(derivative),
                                        str(work / "equivalence"), str(timeout), clock, reset]
    start = time.monotonic()
    process = subprocess.Popen(arguments, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=3 * timeout + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
    (work / "equivalence.log").write_text(output)
    for line in output.splitlines():
        print(f"  {line}")
    seconds = time.monotonic() - start

    # The command ends with exit 0 for equal, 1 for a difference with its
    # witness, and a summary line that must agree.
    summary = ([line for line in output.splitlines() if line.startswith("Equivalence: ")] or [""])[-1]
    equal = re.fullmatch(r"Equivalence: equal, [\d.]+ s", summary)
    differs = re.fullmatch(r"Equivalence: differs at (\S+), witness of (\d+) frames, [\d.]+ s, waves (\S+)", summary)
    if process.returncode == 0 and equal:
        return True, (f"Check: the synthesized {module} equals release 1.4's RTL from reset, registers free "
                      f"(the equivalence check, {seconds:.0f} s)")
    if process.returncode == 1 and differs:
        point, frames, waves = differs.groups()
        return False, (f"Check: FAIL the synthesized {module} differs from release 1.4's RTL, witness of {frames} "
                       f"frames, two to a clock cycle, at {point} (the equivalence check, {seconds:.0f} s, waves {waves})")
    return False, (f"Check: FAIL {module}: the equivalence check is undecided (exit {process.returncode}, "
                   f"log {work / 'equivalence.log'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path, help="release 1.4's RTL folder")
    parser.add_argument("derivative", type=Path, help="the derivative's RTL folder")
    parser.add_argument("work", type=Path)
    parser.add_argument("--always", action="append", default=[], help="a unit proved even if unchanged")
    parser.add_argument("--changed", action="append", default=[], help="a unit that differs on purpose, not proved")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--depth", type=int, default=40, help="cycles searched for the shortest counterexample")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    parser.add_argument("--equivalence", help="command of the equivalence check of one unit, given unit, file, "
                        "release rtl, derivative rtl, work dir, seconds, clock and reset")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"Check: FAIL the sequential proof needs {tool}, which is missing")
            return 1
    for folder in (args.release, args.derivative):
        if not folder.is_dir():
            print(f"Check: FAIL {folder} is missing")
            return 1

    release, derivative = args.release.resolve(), args.derivative.resolve()
    units, faults = units_to_prove(release, derivative, args.always)

    # A unit listed as changed must differ, so that the list can't outlive
    # the change, and it leaves the proofs
    for module in args.changed:
        if (module, f"{module}.sv") in units:
            units.remove((module, f"{module}.sv"))
            print(f"Check: {module} differs from release 1.4's on purpose and is not proved")
        else:
            faults.append(f"{module} is listed as changed on purpose, but its file equals release 1.4's "
                          "or declares other modules")
    passed = not faults
    for fault in faults:
        print(f"Check: FAIL {fault}")
    for module, file_name in units:
        ok, line = prove(release, derivative, module, file_name, args.work.resolve() / module,
                         args.clock, args.reset, args.depth, args.timeout)
        print(line, flush=True)
        passed = passed and ok
        if args.equivalence:
            ok, line = check_netlist(args.equivalence, release, derivative, module, file_name,
                                     args.work.resolve() / module, args.clock, args.reset, args.timeout)
            print(line, flush=True)
            passed = passed and ok
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
