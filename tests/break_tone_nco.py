"""Writes a copy of tone_nco with amplitude bit 23 dropped from the high partial product"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_tone_nco.py TONE_NCO.sv MUTANT.sv")

text = open(sys.argv[1]).read()
pattern = r"(partial_high_q\s*<=\s*31'\(magnitude_q\[14:8\]\)\s*\*\s*)31'\(amplitude_q\[3\]\)"
mutant, count = re.subn(pattern, r"\g<1>31'({1'b0, amplitude_q[3][22:0]})", text)
if count != 1:
    sys.exit(f"break_tone_nco.py: the high partial product was found {count} times in {sys.argv[1]}, expected once")

open(sys.argv[2], "w").write(mutant)
print(f"Mutant: {sys.argv[2]} takes partial_high_q from amplitude_q[3] with bit 23 held at 0")
