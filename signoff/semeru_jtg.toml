# Semeru-JTG sign-off, base revision and the ECO revision as variant "eco"
include = ["signoff/semeru_jtg.limits.toml", "signoff/common.toml", "signoff/strip_power.toml", "signoff/$variant.toml"]
name = "semeru_jtg-$variant"
design = "design.json"

[vars]
variant = "base"

# Modes
# Each revision has its own constraints folder: the ECO revision's
# functional SDC budgets the SerDes outputs at 50% of the line period, which
# is tighter than the specification's 40%.
[[mode]]
name = "func"
sdc = ["constraints/$variant/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/$variant/shift.sdc"]
