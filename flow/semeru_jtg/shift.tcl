# Scan shift of semeru_jtg: hold on the chains, which functional mode leaves
# untimed

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 4_2_repair shift

set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $build/reports/4_3_shift.before.rpt

repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_3_shift
save_stage 4_3_shift
