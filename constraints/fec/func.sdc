# semeru_jtg compact derivative at the FEC-rate speed grade, functional mode

# The line clock runs at 83.33 MHz (12.00 ns), which covers the FEC rate's
# 83.314 MHz. The SerDes data and interpolator code keep the ECO revision's
# 6.43 ns outside, and the marker bus its 4.5 ns, since the SerDes's setup
# and the wires to it and to the marker's receiver don't shrink with the
# period. The shared constraints take budgets as a share of the period.
set line_period 12.0
set serdes_output_pct [expr {6.43 / $line_period * 100.0}]
set marker_output_pct [expr {4.5 / $line_period * 100.0}]

source [file join [file dirname [info script]] .. func.sdc]
