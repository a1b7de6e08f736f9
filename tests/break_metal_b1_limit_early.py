"""STATUS[4] of the metal fix one line cycle early"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_metal_b1_limit_early.py SOURCE_ROOT")


def replace_once(path, text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"break_metal_b1_limit_early.py: {count} matches for {what} in {path}, expected 1")
    return text.replace(old, new)


# The schedule's next limit state, shown where the parameter asks for it
path = f"{sys.argv[1]}/rtl/error_schedule.sv"
text = open(path).read()
text = replace_once(path, text, "module error_schedule (\n",
                    "module error_schedule #(\n  parameter bit EARLY = 1'b0\n) (\n", "the module header")
text = replace_once(path, text, "  assign limit_reached = reached;\n",
                    "  logic [15:0] made_next;\n"
                    "  assign made_next = restart ? 16'(error_next) : made + 16'(error_next);\n"
                    "  assign limit_reached = (EARLY && gen_run && frame_start) ?\n"
                    "                         (cfg.limit != 16'd0) && (made_next == cfg.limit) : reached;\n",
                    "the limit output")
open(path, "w").write(text)

# B1's schedule alone
path = f"{sys.argv[1]}/rtl/overlay.sv"
text = open(path).read()
text = replace_once(path, text, "  error_schedule u_b1 (\n", "  error_schedule #(.EARLY(1'b1)) u_b1 (\n",
                    "the B1 schedule")
open(path, "w").write(text)
print("Broken copy: the metal fix's B1 schedule shows its next limit state in the frame-start cycle, so STATUS[4] rises a line cycle early")
