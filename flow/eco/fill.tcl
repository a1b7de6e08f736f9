# Filler cells and metal fill of the ECO revision

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_2_route

filler_placement $fill_cells
global_connect
check_placement -verbose

density_fill -rules $platform/fill.json

save_stage 6_1_fill
