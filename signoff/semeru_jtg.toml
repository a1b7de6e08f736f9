# Semeru-JTG sign-off, base revision and the ECO revision as variant "eco"
include = ["signoff/semeru_jtg.limits.toml", "signoff/$variant.toml"]
name = "semeru_jtg-$variant"
design = "design.json"

[vars]
variant = "base"

# SRAM macros, all seven of the kit's dual-port 512x32
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM input pins carry a 0.04 ns slew limit in the macro's view
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the macro view limits input slew to 0.04 ns, which no kit cell meets; the constraints hold these pins to 1.5 ns"

# IR feed points: the met5 straps continue into the chip grid at the strip's east and west edges
[power]
mode = "func"
