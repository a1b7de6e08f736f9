"""The compact derivative's profile_player.sv without its read-lead mend, as in release 1.7"""

import sys

from mend_hunks import undo

if len(sys.argv) != 2:
    sys.exit("usage: break_compact_profile_lead.py SOURCES")

path, _ = undo("break_compact_profile_lead.py", "eco/compact/rtl.patch", sys.argv[1], "profile_player.sv")
print(f"Broken copy: {path} is release 1.7's player again (its hunks of eco/compact/rtl.patch reversed), so it reads up to four entries ahead of use")
