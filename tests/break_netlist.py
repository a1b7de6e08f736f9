"""Writes a broken copy of a netlist: two flops of a chain swapped, a scan input cut, or a marker flop's reset removed."""

import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def instance(name):
    """Span of an instance from its name to the end of its connections."""
    escaped = re.escape(name)
    match = re.search(rf"(?:\\{escaped}|(?<=\s){escaped}) +\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"could not break {source}: no instance {name}")
    return match


def pin_net(name, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", instance(name).group(1))
    if not match:
        sys.exit(f"could not break {source}: {name} has no pin {pin}")
    return match.group(1)


def connect(name, pin, net):
    global text
    match = instance(name)
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]


def chain_flops(chains, chain):
    flops = []
    for line in open(chains):
        fields = line.split()
        if not line.startswith("#") and len(fields) == 4 and fields[0] == str(chain):
            flops.append(fields[3])
    return flops


# Chain 3 takes positions 10 and 200 in each other's place, so it keeps its
# length and only the order of its flops changes.
if kind == "swap":
    flops = chain_flops(sys.argv[4], 3)
    first, second = 10, 200
    inputs = {position: pin_net(flops[position], "SCD") for position in (first, second, first + 1, second + 1)}
    connect(flops[first], "SCD", inputs[second])
    connect(flops[second], "SCD", inputs[first])
    connect(flops[first + 1], "SCD", inputs[second + 1])
    connect(flops[second + 1], "SCD", inputs[first + 1])
    print(f"chain 3: {flops[first]} and {flops[second]} trade positions {first} and {second}")

# Chain 5 loses the scan input of its flop at position 100.
elif kind == "cut":
    flop = chain_flops(sys.argv[4], 5)[100]
    connect(flop, "SCD", "")
    print(f"chain 5: the scan input of {flop} at position 100 is open")

# marker[3] keeps its flop but loses the reset, which is tied inactive.
elif kind == "reset":
    flop = "u_marker_out.marker[3]$_DFF_PP0_"
    pin_net(flop, "RESET_B")
    connect(flop, "RESET_B", "1'b1")
    print(f"{flop}: reset tied inactive")

else:
    sys.exit(f"unknown break {kind}")

open(target, "w").write(text)
