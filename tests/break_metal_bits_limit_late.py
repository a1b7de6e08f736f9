"""STATUS[7] of the metal fix one line cycle late"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_bits_limit_late.py SOURCE_ROOT")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()

# Register read block
old = '  // Register read\n  always_comb begin\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_metal_bits_limit_late.py: {count} matches for the register read block in {path}, expected 1")
text = text.replace(old, "  logic bits_limit_late;\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) bits_limit_late <= 1'b0;\n    else bits_limit_late <= limit_reached[3];\n  end\n\n  // Register read\n  always_comb begin\n")

# STATUS field of the fix
old = '      ADDR_STATUS: read_extra = limit_reached;\n'
count = text.count(old)
if count != 1:
    sys.exit(f"break_metal_bits_limit_late.py: {count} matches for the status field of the fix in {path}, expected 1")
text = text.replace(old, '      ADDR_STATUS: read_extra = {bits_limit_late, limit_reached[2:0]};\n')

open(path, "w").write(text)
print("Broken copy: the metal fix's reg_bank.sv reads STATUS[7] through one more flop, a line cycle late")
