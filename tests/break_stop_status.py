"""Reads STATUS[0] from FRAME_COUNT being non-zero, which holds its value after a stop"""

import sys

if len(sys.argv) != 2:
    sys.exit("usage: break_stop_status.py SOURCES")

path = f"{sys.argv[1]}/rtl/reg_bank.sv"
text = open(path).read()
old = "read_word = {28'h0, profile_done, profile_playing, pending_q, gen_run_q};"
new = "read_word = {28'h0, profile_done, profile_playing, pending_q, frame_count != 32'h0};"
count = text.count(old)
if count != 1:
    sys.exit(f"break_stop_status.py: the STATUS read was found {count} times in {path}, expected once")

open(path, "w").write(text.replace(old, new))
print(f"Broken copy: {path} reads STATUS[0] as FRAME_COUNT != 0, so it stays 1 after a stop")
