"""Keeps the generator running 17 line cycles after a GEN_CTRL write of 0"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_stop_late.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
edits = [
    ("  logic [4:0]  stop_count_q;\n",
     "  logic [4:0]  stop_count_q;\n  logic [4:0]  late_stop_q;\n"),
    ("      stop_count_q <= '0;\n    end else begin\n",
     "      stop_count_q <= '0;\n      late_stop_q <= '0;\n    end else begin\n"),
    ("      if (reg_write && (address_q == ADDR_GEN_CTRL)) begin\n"
     "        run_q <= write_data[0];\n"
     "      end\n",
     "      if (reg_write && (address_q == ADDR_GEN_CTRL)) begin\n"
     "        run_q <= write_data[0] || run_q;\n"
     "        late_stop_q <= (run_q && !write_data[0]) ? 5'd17 : 5'd0;\n"
     "      end else if (late_stop_q != 5'd0) begin\n"
     "        late_stop_q <= late_stop_q - 1'b1;\n"
     "        if (late_stop_q == 5'd1) begin\n"
     "          run_q <= 1'b0;\n"
     "        end\n"
     "      end\n"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"break_stop_late.py: {old.strip().splitlines()[0]!r} was found {count} times in {path}, expected once")
    text = text.replace(old, new)

open(path, "w").write(text)
print(f"Broken copy: {path} clears run_q 17 line cycles after a GEN_CTRL write of 0, so the outputs reach zero about 25 line cycles after the write was taken")
