# Placement of semeru_jtg, timed at the slow corner

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_3_power

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_master -left 1 -right 1

global_placement -timing_driven -density 0.5 -skip_routability

# Port buffers and electrical repair
# scan_en and test_mode are under case analysis in the functional SDC, and
# only -case_ports gives their nets a buffer tree.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
