# Congestion of a global route on the placed semeru_jtg, kept out of the flow

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
set congestion $build/reports/3_groute.congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

report_overflow_by_region $congestion $build/reports/3_groute.regions.rpt
