"""Sequential equivalence of an SRAM wrapper copy with the sources' wrapper, at the wrapper's pins or in the line domain"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "compact_rtl"))
from prove_units import CLOCK_GATE_MODEL, run_tasks, unhandled_cells  # noqa: E402

MACRO_BOX = HERE / "sram_macro_box.v"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Units outside the line-domain cut. Their pins become inputs and outputs of
# the cut, shared by both copies and compared, like the macros' pins.
OUTSIDE = ["cfg_port", "cdc_fifo", "reset_sync", "overlay", "tone_nco", "profile_player",
           "phase_sum", "edge_placer", "marker_out", "bip_bank"]

# Wrappers whose port 0 is read, and the flops that may differ
READERS = ["u_tb0", "u_tb1", "u_tb2", "u_tb3", "u_prf"]
FREE_FLOPS = [f"{unit}.p0_rdata" for unit in READERS] + ["u_frame_seq.data_s4"]


def read_copy(rtl, boundary, forward, name):
    packages = " ".join(str(p) for p in sorted(rtl.glob("*_pkg.sv")))
    if boundary == "wrapper":
        top, outside = "sram_512x32", []
        source = rtl / "sram_512x32.sv"
        parameters = f"-G FORWARD={int(forward)}"
    else:
        top, outside = "semeru_jtg", OUTSIDE
        source = rtl / "semeru_jtg.sv"
        parameters = ""
    boxes = " ".join(f"--blackboxed-module {unit}" for unit in outside)
    cut = " ".join(f"t:{unit}" for unit in outside + [MACRO])

    # The clock pins of the cut go, so that the gated clocks drive flops
    # alone and become their enables, the inner gates first.
    clocks = " ".join(f"w:*.{pin}" for pin in ("clk", "clk0", "clk1", "wr_clk", "rd_clk"))

    # A copy with the enable tied keeps the enable's flop, its data register
    # and the macros whose data it drops, so both copies have the same pins.
    kept = " ".join(f"w:{flop}" for flop in FREE_FLOPS + [f"{unit}.p0_read_q" for unit in READERS])
    return [
        f"read_verilog -lib {MACRO_BOX}",
        f"read_slang --ignore-assertions {boxes} {parameters} --top {top} {packages} {CLOCK_GATE_MODEL} {source} --libdir {rtl}",
        f"hierarchy -top {top}",
        "flatten",
        f"setattr -set keep 1 {cut}",
        *([f"setattr -set keep 1 {kept}"] if boundary == "line" else []),
        "opt -keepdc -fast",
        f"expose -evert {cut}",
        f"delete -output {clocks}",
        "opt_clean",
        "formalff -declockgate",
        "formalff -declockgate",
        f"opt_expr -mux_undef a:src=*{CLOCK_GATE_MODEL.name}*",
        "opt_clean",
        *(["expose -dff", f"expose {kept}"] if boundary == "line" else []),
        f"rename {top} {name}",
    ]


def run_yosys(script, work, name):
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None
    return json.loads((work / f"{name}.json").read_text())["modules"]


def build_miter(reference, candidate, forward, work):
    script = read_copy(reference, "wrapper", forward, "gold") + ["design -stash gold"]
    script += read_copy(candidate, "wrapper", forward, "gate")
    script += [
        "design -copy-from gold -as gold gold",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "write_rtlil miter.il",
        "write_json miter.json",
    ]
    modules = run_yosys(script, work, "miter")
    return None if modules is None else {"miter": modules["miter"]}


def build_copies(reference, candidate, work):
    script = read_copy(reference, "line", False, "gold") + ["design -stash gold"]
    script += read_copy(candidate, "line", False, "gate")
    script += [
        "design -copy-from gold -as gold gold",
        "write_rtlil copies.il",
        "write_json copies.json",
    ]
    return run_yosys(script, work, "copies")


def plain(name):
    return re.sub(r"\W", "_", name)


def port_list(ports, direction):
    return {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == direction}


def write_miter_harness(miter, work):
    inputs = port_list(miter["ports"], "input")
    lines = ["module proof ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {plain(name)}" for name, width in inputs.items()))
    lines += [");", "", "  wire trigger;", "", "  miter u_miter ("]
    lines.append(",\n".join([f"    .\\{name} ({plain(name)})" for name in inputs] + ["    .trigger(trigger)"]))
    lines += ["  );", "", "  always @*", "    assert (!trigger);", "", "endmodule"]
    (work / "harness.sv").write_text("\n".join(lines) + "\n")


def write_line_harness(copies, commands, work):
    gold = copies["gold"]
    ports = gold["ports"]
    if set(ports) != set(copies["gate"]["ports"]):
        return "the two copies' cuts have other pins"
    nets = {name: net["bits"] for name, net in gold["netnames"].items()}
    missing = [name for name in FREE_FLOPS if name not in nets]
    if missing:
        return f"the cut has no flop {', '.join(missing)}"
    inputs, outputs = port_list(ports, "input"), port_list(ports, "output")
    needed = ["u_line_reset.rst_n", "u_cmd_fifo.rd_valid", "u_cmd_fifo.rd_data", "u_cmd_fifo.rd_ready",
              "u_rsp_fifo.wr_valid", "u_reg_bank.mem_req_q", "u_reg_bank.read_pipe_q", "u_reg_bank.bank_q",
              "u_frame_seq.compose_s4", "u_frame_seq.data_s4"]
    needed += [f"{unit}.p0_read_q" for unit in READERS] + [f"{unit}.p0_rdata" for unit in READERS]
    missing = [name for name in needed if name not in ports]
    if missing:
        return f"the cut has no pin {', '.join(missing)}"

    # Every pin of the cut and every flop is compared, but for the flops
    # that may differ and their other names.
    free_bits = {bit for name in FREE_FLOPS for bit in nets[name]}
    compared = [name for name in outputs if not free_bits & set(ports[name]["bits"])]

    lines = ["module proof ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {plain(name)}" for name, width in inputs.items()))
    lines += [");", ""]
    for copy in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {copy}_{plain(name)};" for name, width in outputs.items()]
        lines += ["", f"  {copy} u_{copy} ("]
        lines.append(",\n".join([f"    .\\{name} ({plain(name)})" for name in inputs] +
                                [f"    .\\{name} ({copy}_{plain(name)})" for name in outputs]))
        lines += ["  );", ""]

    lines += [
        "  reg started = 1'b0;",
        "",
        "  always @($global_clock)",
        "    started <= 1'b1;",
        "",
        "  // Reset in the first cycle",
        "  always @*",
        "    if (!started)",
        "      assume (!u_line_reset_rst_n);",
        "",
    ]

    if commands == "packets":
        # The configuration port sends one packet at a time, so it sends a
        # header only once every word of the packet before has left the
        # register bank. A dropped link clears the bank's accesses too.
        lines += [
            "  wire header = u_cmd_fifo_rd_valid && gold_u_cmd_fifo_rd_ready && u_cmd_fifo_rd_data[32];",
            "",
            "  always @*",
            "    if (header)",
            "      assume ((gold_u_reg_bank_mem_req_q == 5'd0) && (gold_u_reg_bank_read_pipe_q == 2'd0)",
            "              && !gold_u_rsp_fifo_wr_valid);",
            "",
        ]

    lines += ["  // Pins and flops", "  always @*", "    assert ("]
    lines.append(" &&\n".join(f"      (gold_{plain(name)} == gate_{plain(name)})" for name in compared))
    lines += ["    );", ""]

    lines += ["  // Port 0 data in the cycle after its capture"]
    for unit in READERS:
        lines += [
            f"  reg {unit}_captured;",
            "",
            "  always @($global_clock)",
            f"    {unit}_captured <= gold_{unit}_p0_read_q;",
            "",
            "  always @*",
            f"    if ({unit}_captured)",
            f"      assert (gold_{unit}_p0_rdata == gate_{unit}_p0_rdata);",
            "",
        ]

    # compose_s4 begins with its B2 and B3 flags
    width = outputs["u_frame_seq.compose_s4"]
    lines += [
        "  // Template word, unless a parity word replaces it",
        "  always @*",
        f"    if (!gold_u_frame_seq_compose_s4[{width - 1}] && !gold_u_frame_seq_compose_s4[{width - 2}])",
        "      assert (gold_u_frame_seq_data_s4 == gate_u_frame_seq_data_s4);",
        "",
        "  // Host accesses go to the packet's bank",
        "  always @* begin",
        "    assert ($onehot0(gold_u_reg_bank_bank_q));",
        "    assert ((gold_u_reg_bank_mem_req_q == 5'd0) || (gold_u_reg_bank_mem_req_q == gold_u_reg_bank_bank_q));",
        "  end",
        "",
        "endmodule",
    ]
    (work / "harness.sv").write_text("\n".join(lines) + "\n")
    return None


def write_jobs(work, boundary, depth, timeout):
    # The wrapper has no reset, so at its pins both copies start from zero.
    # In the line-domain cut the reset in the first cycle sets the flops
    # that have one. Those without, the wrappers' own among them, start at
    # zero in both copies, since a free start value in each would differ at
    # the profile memory's port 1 before its first read. Every flop of the
    # cut is a pin, so induction takes all but the wrappers' port 0 data and
    # the template word as equal in both copies, and the harness adds the
    # few facts that tie those to the cycle after a capture.
    source = "miter.il" if boundary == "wrapper" else "copies.il"
    script = [f"read_rtlil {source}", "setundef -zero -init", "read_verilog -formal -sv harness.sv", "prep -top proof"]
    engine = "abc pdr" if boundary == "wrapper" else "smtbmc yices"
    jobs = {"prove": ["mode prove", f"depth {depth}"], "bmc": ["mode bmc", f"depth {depth}"]}
    if boundary == "wrapper":
        jobs["prove"] = ["mode prove"]
    for name, options in jobs.items():
        (work / f"{name}.sby").write_text("\n".join([
            "[options]", *options, f"timeout {timeout}", "",
            "[engines]", engine if name == "prove" else "abc bmc3", "",
            "[script]", *script, "",
            "[files]", source, "harness.sv", "",
        ]))


def failed_group(log, harness):
    """The label above the harness line of the first failed assertion"""
    found = re.search(r"failed assertion .* at harness\.sv:(\d+)\.", log.read_text() if log.exists() else "")
    if not found:
        return "an unnamed assertion"
    lines = harness.read_text().splitlines()[:int(found.group(1))]
    labels = [line.strip()[3:] for line in lines if line.strip().startswith("// ")]
    return labels[-1].lower() if labels else "the compared pins"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="RTL folder with the wrapper as released")
    parser.add_argument("candidate", type=Path, help="RTL folder with the wrapper copy")
    parser.add_argument("work", type=Path)
    parser.add_argument("--boundary", choices=("line", "wrapper"), default="line")
    parser.add_argument("--forward", action="store_true", help="the wrapper with FORWARD set")
    parser.add_argument("--commands", choices=("packets", "free"), default="packets",
                        help="the command stream as the configuration port sends it, or free")
    parser.add_argument("--revision", default="base", help="the revision's name in the verdict")
    parser.add_argument("--depth", type=int, default=8, help="induction depth, and cycles searched for a counterexample")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"Check: FAIL the sequential proof needs {tool}, which is missing")
            return 1
    for folder in (args.reference, args.candidate):
        if not (folder / "sram_512x32.sv").is_file():
            print(f"Check: FAIL {folder} holds no sram_512x32.sv")
            return 1

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.boundary == "wrapper":
        what = "the wrapper's pins" + (", FORWARD set" if args.forward else "")
    else:
        what = "the line domain's cut, commands " + {"packets": "as the configuration port sends them",
                                                       "free": "free"}[args.commands]
    what += f", {args.revision} RTL"
    start = time.monotonic()

    reference, candidate = args.reference.resolve(), args.candidate.resolve()
    if args.boundary == "wrapper":
        modules, clock = build_miter(reference, candidate, args.forward, work), "clk"
    else:
        modules, clock = build_copies(reference, candidate, work), "line_clk"
    if modules is None:
        print(f"Check: FAIL the two copies could not be read or paired (logs in {work})")
        return 1
    for module in modules.values():
        ports = module["ports"] if args.boundary == "wrapper" else {f"in_{n}": p for n, p in module["ports"].items()}
        unhandled = unhandled_cells(dict(module, ports=ports), clock)
        if unhandled:
            print(f"Check: FAIL the proof cannot model {'; '.join(unhandled)}")
            return 1
    if args.boundary == "wrapper":
        write_miter_harness(modules["miter"], work)
    else:
        fault = write_line_harness(modules, args.commands, work)
        if fault:
            print(f"Check: FAIL {fault}")
            return 1
    write_jobs(work, args.boundary, args.depth, args.timeout)

    outcome, task = run_tasks(work, args.timeout, grace=120)
    seconds = time.monotonic() - start
    if outcome == "PASS":
        print(f"Check: the copy equals the wrapper at {what}, at every depth, closed by induction ({seconds:.0f} s)")
        return 0
    if outcome != "FAIL":
        print(f"Check: FAIL the proof at {what} is undecided ({outcome}, log {work / 'prove.log'})")
        return 1
    steps = task.trace_steps()
    failed = failed_group(work / f"{task.name}.log", work / "harness.sv")
    if not steps:
        print(f"Check: FAIL the copy differs at {what}, but the counterexample is unreadable (log {work / (task.name + '.log')})")
        return 1
    print(f"Check: FAIL the copy differs from the wrapper at {what}, counterexample of depth {steps} cycles "
          f"in {failed} ({task.name}, {seconds:.0f} s, trace {task.run / 'engine_0' / 'trace.vcd'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
