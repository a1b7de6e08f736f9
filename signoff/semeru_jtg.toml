# Semeru-JTG sign-off, base revision and the ECO revision as variant "eco"
# The revision's own file comes first: the ECO revision's includes its
# locked SerDes limit, which binds only ahead of the base's, since the first
# port entry that matches binds.
include = ["signoff/$variant.toml", "signoff/semeru_jtg.limits.toml", "signoff/common.toml", "signoff/strip_power.toml"]
name = "semeru_jtg-$variant"
design = "design.json"

[vars]
variant = "base"

# Modes
# Each revision has its own constraints folder. The SerDes outputs are
# budgeted at 40% of the line period in the base revision and at 50% in the
# ECO revision, each the specification's limit for that revision.
[[mode]]
name = "func"
sdc = ["constraints/$variant/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/$variant/shift.sdc"]
