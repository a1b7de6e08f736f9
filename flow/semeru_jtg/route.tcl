# Detailed route of semeru_jtg

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_1_grt

detailed_route_holding_spares -output_drc $build/reports/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_route.antenna.rpt
global_connect

estimate_parasitics -global_routing
report_stage 5_2_route
save_stage 5_2_route
