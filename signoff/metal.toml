# Semeru-JTG sign-off, metal-fix revision: the ECO revision's final layout
# changed in metal and via layers only, to the patched RTL
# The ECO revision's locked SerDes limit binds only ahead of the base's.
include = ["signoff/semeru_jtg-eco.limits.toml", "signoff/semeru_jtg.limits.toml", "signoff/common.toml",
    "signoff/strip_power.toml"]
name = "semeru_jtg-metal"
design = "eco/metal/design.json"

[vars]
variant = "metal"
constraints = "constraints"

# Modes, under the ECO revision's constraints
[[mode]]
name = "func"
sdc = ["$constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/eco/shift.sdc"]

[files]
synth = "build/semeru_jtg/metal/synth/semeru_jtg.v"
def = "build/semeru_jtg/metal/final.def"
gds = "build/semeru_jtg/metal/final.gds"

# Frozen since the ECO revision's final layout
[frozen]
start = "build/semeru_jtg/eco/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = """Spare cells of the base layout take the new logic and the moved pins, so connections change, and the changed nets are routed again with every other net held. Cells, their places and the fill cells stay, which keeps the base layers. The old nets that the new logic taps are routed again whole, and one of them in release 1.3's fix had met4 wiring on the ECO revision's database, so met4 and via3 change with the layers below; via4 and met5 stay. Metal fill near the new wiring is removed."""
