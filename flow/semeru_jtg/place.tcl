# Placement of semeru_jtg, timed at the slow corner

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_scan_chains

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_master -left 1 -right 1

# Port buffers and electrical repair
# scan_en and test_mode are under case analysis in the functional SDC, and
# their nets get a buffer tree only from a repair that takes in such ports.
estimate_parasitics -placement
buffer_ports
repair_design_all_nets

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
