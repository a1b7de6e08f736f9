# Semeru-JTG sign-off, compact derivative at the FEC-rate speed grade: the
# line clock at 12.00 ns, on the same layout as compact.toml's 77.76 MHz
# grade. The grade's limits replace the base's; the outline is the
# derivative's.
include = ["signoff/semeru_jtg-compact-fec.limits.toml", "signoff/semeru_jtg-compact.limits.toml", "signoff/common.toml",
    "signoff/compact_power.toml"]
name = "semeru_jtg-compact-fec"
design = "eco/compact/design_fec.json"

[vars]
variant = "compact"

# Modes, under the grade's constraints
[[mode]]
name = "func"
sdc = ["constraints/fec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec/shift.sdc"]

[files]
synth = "build/semeru_jtg/compact/synth/semeru_jtg.v"
def = "build/semeru_jtg/compact/final.def"
gds = "build/semeru_jtg/compact/final.gds"
