"""Writes the scan chains of scan_chains.txt as a SystemVerilog include for the flush bench."""

import sys

chains_file, target = sys.argv[1], sys.argv[2]

chains = {}
for number, line in enumerate(open(chains_file), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{chains_file}:{number}: not a chain, position, clock and flop")
    chain, position, clock, flop = int(fields[0]), int(fields[1]), fields[2], fields[3]
    flops = chains.setdefault(chain, [])
    if position != len(flops):
        sys.exit(f"{chains_file}:{number}: chain {chain} position {position} out of order")
    flops.append((clock, flop))

if sorted(chains) != list(range(len(chains))):
    sys.exit(f"{chains_file}: chains are not numbered from 0 without gaps")

count = len(chains)
longest = max(len(flops) for flops in chains.values())
lines = [
    f"localparam int CHAIN_COUNT = {count};",
    f"localparam int LONGEST_CHAIN = {longest};",
    "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(chains[c])) for c in range(count)) + "};",
    "localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{" + ", ".join(f'"{chains[c][0][0]}"' for c in range(count)) + "};",
    "",
    "wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];",
]
# Escaped names need the space before the next dot.
for chain in range(count):
    for position, (clock, flop) in enumerate(chains[chain]):
        lines.append(f"assign chain_state[{chain}][{position}] = dut.\\{flop} .Q;")
    for position in range(len(chains[chain]), longest):
        lines.append(f"assign chain_state[{chain}][{position}] = 1'b0;")
open(target, "w").write("\n".join(lines) + "\n")
