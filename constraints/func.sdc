# semeru_jtg, functional mode

# The FEC-rate grade's SDC sets line_period and its output budgets before it
# sources this file.
if {![info exists line_period]} {
    set line_period 12.86
}
set ctrl_period 20.0

# Port budgets in percent of the period
# The ECO revision's SDC sets serdes_output_pct before it sources this file.
if {![info exists serdes_output_pct]} {
    set serdes_output_pct 40.0
}
if {![info exists marker_output_pct]} {
    set marker_output_pct 35.0
}
set cfg_input_pct 45.0
set cfg_output_pct 45.0
set scan_port_pct 20.0

# Functional ports are budgeted against the clock pin, scan ports against
# the mean clock arrival.
set functional_reference pin

# Test controls
# Functional operation holds scan shift off, so every scan flop loads its
# functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test mode off, so the reset synchronizers are in
# use.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] semeru_jtg.sdc]

