# ECO revision: the base revision's routed layout with the SerDes outputs
# budgeted at 50% of the line period and the marker pins on the south edge
include = "signoff/semeru_jtg-eco.limits.toml"

[files]
synth = "build/semeru_jtg/base/synth/semeru_jtg.v"
def = "build/semeru_jtg/eco/final.def"
gds = "build/semeru_jtg/eco/final.gds"

# The functional mode reads constraints/eco/func.sdc, which budgets the
# SerDes outputs at 50% of the line period against the clock pin, the limit
# of semeru_jtg-eco.limits.toml. Every other budget and limit is the base
# revision's.

# Frozen since the base revision's final layout
[frozen]
start = "build/semeru_jtg/base/final.def"
keep = ["ports", "clock_tree", "logic", "outline"]
reason = """The marker pins move from the east edge to the south edge, so their shapes and the pin order change. Their port buffers move beside the new pins, and the setup repair of the SerDes paths may size cells and add data-path buffers, so the netlist and the placement change too. Fillers and metal fill are removed and laid again, and the touched nets are routed again, so the layers change."""
