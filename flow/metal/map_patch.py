#!/usr/bin/env python3
"""Maps the new logic of a functional change onto the spare cells' types.

The logic comes as a module of assignments over proved old nets (see
find_patch.py). Inputs that are complements of old nets are inverted inside
the module, so that the mapping can absorb the inversion. Yosys maps the
module to two-input gates of the kinds given, and the result is written as a
list of gates whose pins name old nets, new nets or register data inputs.
"""

import argparse
import json
import os
import subprocess
import sys

KINDS = {
    "$_NOT_": "inv",
    "$_BUF_": "buf",
    "$_AND_": "and2",
    "$_NAND_": "nand2",
    "$_OR_": "or2",
    "$_NOR_": "nor2",
    "$_XOR_": "xor2",
    "$_XNOR_": "xnor2",
    "$_MUX_": "mux2",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="module from find_patch.py")
    parser.add_argument("--report", required=True, help="JSON from find_patch.py")
    parser.add_argument("--gates", default="NAND,NOR", help="gate kinds for the mapping")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True, help="JSON list of mapped gates")
    args = parser.parse_args()

    report = json.load(open(args.report))
    module = open(args.patch).read()
    os.makedirs(args.folder, exist_ok=True)

    # Wrapper with every input in the old net's polarity
    inputs = report["inputs"]
    outputs = {value["output"]: name for name, value in report["changed"].items()}
    ports = [f"input i_{name}" for name in inputs] + [f"output o_{name}" for name in outputs]
    lines = ["module patch_mapped (" + ", ".join(ports) + ");"]
    for name, value in inputs.items():
        lines.append(f"  wire {name} = {'~' if value['kind'] == 'not' else ''}i_{name};")
    for name in outputs:
        lines.append(f"  wire {name};")
        lines.append(f"  assign o_{name} = {name};")
    lines.append(module.split("\n", 1)[1].rsplit("endmodule", 1)[0])
    lines.append("endmodule")
    source = os.path.join(args.folder, "patch_wrapped.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    netlist = os.path.join(args.folder, "patch_mapped.json")
    script = (f"read_verilog {source}; synth -top patch_mapped -flatten -noabc; "
              f"abc -g {args.gates}; opt_clean -purge; stat; write_json {netlist}")
    log = os.path.join(args.folder, "map.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"Map: FAIL the mapping stopped (exit {status}, log {log})")
        sys.exit(1)

    # Gates with named pins; constants and pass-throughs are refused, since
    # a spare input takes a net
    design = json.load(open(netlist))["modules"]["patch_mapped"]
    bit_name = {}
    for name, port in design["ports"].items():
        for bit in port["bits"]:
            if name.startswith("i_"):
                kind = inputs[name[2:]]
                bit_name[bit] = "old:" + kind["net"] if kind["kind"] != "const" else "const:" + kind["net"]
            else:
                bit_name[bit] = "reg:" + outputs[name[2:]]

    def net_of(bit):
        if isinstance(bit, str):
            return "const:" + bit
        return bit_name.get(bit, f"new:{bit}")

    gates = []
    for name, cell in sorted(design["cells"].items()):
        kind = KINDS.get(cell["type"])
        if kind is None:
            print(f"Map: FAIL cell {name} of type {cell['type']} has no spare kind")
            sys.exit(1)
        pins = {pin: net_of(bits[0]) for pin, bits in cell["connections"].items()}
        gates.append({"kind": kind, "pins": pins})
    drivers = {gate["pins"]["Y"] for gate in gates}
    for name in outputs.values():
        if "reg:" + name not in drivers:
            print(f"Map: FAIL register {name} would take an input straight from a net; no gate drives it")
            sys.exit(1)
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("const:"):
                print(f"Map: FAIL a {gate['kind']} gate takes a constant on {pin}")
                sys.exit(1)

    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print("Map: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    with open(args.out, "w") as handle:
        json.dump({"gates": gates, "registers": report["changed"]}, handle, indent=1)

    # The same gates as lines of words, for the layout session
    with open(args.out.rsplit(".", 1)[0] + ".txt", "w") as handle:
        for gate in gates:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(gate["pins"].items()))
            handle.write(f"{gate['kind']} {pins}\n")


if __name__ == "__main__":
    main()
