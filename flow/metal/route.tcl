# Route of the metal fix's changed nets in the scratch layout, where every
# other net is a special net and holds its wiring

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal met1-$top_layer

global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)

write_def $::env(ROUTED_DEF)
