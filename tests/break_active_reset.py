"""Takes the reset off the register bank's active set, so a line reset keeps the last committed values"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_active_reset.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
old = ("  always_ff @(posedge active_clk or negedge rst_n) begin\n"
       "    if (!rst_n) begin\n"
       "      pointer_active_q <= '0;\n"
       "      error_active_q <= '0;\n"
       "      tone_active_q <= '0;\n"
       "      profile_active_q <= '0;\n"
       "      profile_active_q.hold_unit <= 16'd1;\n"
       "    end else if (apply) begin\n")
new = ("  always_ff @(posedge active_clk) begin\n"
       "    if (apply) begin\n")
count = text.count(old)
if count != 1:
    sys.exit(f"break_active_reset.py: the active set's reset was found {count} times in {path}, expected once")

open(path, "w").write(text.replace(old, new))
print(f"Broken copy: {path} holds pointer_active_q, error_active_q, tone_active_q and profile_active_q through a line reset")
