# Final database of the metal-fix revision, read from the spliced layout,
# and its timing on extracted wires

source [file join [file dirname [info script]] .. eco setup.tcl]
set ::clock_tree_built 1

foreach lef $lef_files {
    read_lef $lef
}
read_def $build/5_2_route.def
read_timing_libraries
read_constraints func
set_propagated_clock [all_clocks]

check_placement -verbose
check_antennas -report_file $build/reports/6_final.antenna.rpt
save_stage 6_final

read_extraction 6_final
report_clock_latency_summary $build/reports/6_final.latency.rpt
report_clock_skew -digits 3 > $build/reports/6_final.skew.rpt
report_port_paths $build/reports/6_final.ports.rpt
report_stage 6_final
