# semeru_jtg, scan shift mode

set line_period 50.0
set ctrl_period 50.0

# Port budgets in percent of the period
set serdes_output_pct 20.0
set marker_output_pct 20.0
set cfg_input_pct 20.0
set cfg_output_pct 20.0
set scan_port_pct 20.0

# In shift every port is budgeted against the mean clock arrival.
set functional_reference mean

# Test controls
# Shift holds scan_en high, so every flop loads its scan input and every
# clock gate, whose test enable it is, passes the clock.
set_case_analysis 1 [get_ports scan_en]
# test_mode only bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] semeru_jtg.sdc]

