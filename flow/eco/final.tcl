# Final database of the ECO revision, and its timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 6_1_fill

global_connect
check_placement -verbose
check_antennas -report_file $build/reports/6_final.antenna.rpt
save_stage 6_final

# Extraction drops the router's patches, so it follows the save. It is the
# one that the port report of the base read, so that both compare.
read_extraction 6_final
report_clock_latency_summary $build/reports/6_final.latency.rpt
report_clock_skew -digits 3 > $build/reports/6_final.skew.rpt
report_port_paths $build/reports/6_final.ports.rpt
report_stage 6_final
