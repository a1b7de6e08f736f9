"""Drops amplitude bit 23 from tone_nco's high partial product"""

import re
import sys

PATTERN = r"(partial_high_q\s*<=\s*31'\(magnitude_q\[14:8\]\)\s*\*\s*)31'\(amplitude_q\[3\]\)"
REPLACEMENT = r"\g<1>31'({1'b0, amplitude_q[3][22:0]})"


def broken(path):
    text = open(path).read()
    mutant, count = re.subn(PATTERN, REPLACEMENT, text)
    if count != 1:
        sys.exit(f"break_tone_nco.py: the high partial product was found {count} times in {path}, expected once")
    return mutant


# A copy of the sources, edited in place
if len(sys.argv) == 2:
    path = f"{sys.argv[1]}/rtl/tone_nco.sv"
    mutant = broken(path)
    open(path, "w").write(mutant)
    print(f"Broken copy: {path} takes partial_high_q from amplitude_q[3] with bit 23 held at 0")

# One file written to another
elif len(sys.argv) == 3:
    mutant = broken(sys.argv[1])
    open(sys.argv[2], "w").write(mutant)
    print(f"Mutant: {sys.argv[2]} takes partial_high_q from amplitude_q[3] with bit 23 held at 0")

else:
    sys.exit("usage: break_tone_nco.py SOURCES | break_tone_nco.py TONE_NCO.sv MUTANT.sv")
