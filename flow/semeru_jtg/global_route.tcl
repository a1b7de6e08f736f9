# Global route of semeru_jtg, with its congestion by region and antenna repair

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 4_3_shift

# Layer adjustments
# Detailed routing needs room on met1 for pin access, so it keeps a large
# reserve. The vertical layers carry all the traffic across the macro row
# through the 50 um channels, which hold no cells, so their reserve is small.
set adjustments {met1 0.45 met2 0.2 met3 0.1 met4 0.05}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion

# Electrical repair on the routes
# Long nets, such as the SRAM write data across the channels and the scan
# enable's tree, break the slew limit on extracted wires where estimates
# had them pass, so the repair keeps a margin. The test ports are freed for
# it, as behind the clock tree. The route is then made afresh, since an
# incremental one around the moved cells overflowed where a full one did
# not. The compact derivative repairs setup on the routes too, since its
# read-back path crosses the south row and the first routes stretch it.
set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_all_nets -slew_margin 20 -cap_margin 10
read_constraints func
set_propagated_clock [all_clocks]
if {$route_setup_repair} {
    repair_timing -setup -setup_margin 0.1
}
detailed_placement

set congestion $build/reports/5_1_grt.congestion.rpt
global_route -guide_file $build/reports/5_1_grt.guides -congestion_report_file $congestion \
    -allow_congestion -verbose

set overflow [report_overflow_by_region $congestion $build/reports/5_1_grt.regions.rpt]
write_congestion_outline $build/reports/5_1_grt.outline $adjustments
puts "Global route: overflow of $overflow tracks over the adjusted capacity"

# Antennas
# The margin keeps the repair ahead of what detailed routing adds.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
report_clock_latency_summary $build/reports/5_1_grt.latency.rpt
report_stage 5_1_grt
save_stage 5_1_grt
