# Semeru-JTG sign-off, compact derivative at 77.76 MHz: the metal fix's
# function laid out anew in a 2:1 outline, with the ECO revision's interface.
# The same layout is signed off at the FEC-rate grade by compact_fec.toml.
# The ECO revision's locked SerDes limit binds only ahead of the base's.
include = ["signoff/semeru_jtg-eco.limits.toml", "signoff/semeru_jtg.limits.toml", "signoff/semeru_jtg-compact.limits.toml",
    "signoff/common.toml", "signoff/compact_power.toml"]
name = "semeru_jtg-compact"
design = "eco/compact/design.json"

[vars]
variant = "compact"

# Modes, under the ECO revision's constraints
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

[files]
synth = "build/semeru_jtg/compact/synth/semeru_jtg.v"
def = "build/semeru_jtg/compact/final.def"
gds = "build/semeru_jtg/compact/final.gds"
