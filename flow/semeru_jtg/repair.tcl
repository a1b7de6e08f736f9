# Timing repair of semeru_jtg behind the clock tree, in functional mode

source [file join [file dirname [info script]] setup.tcl]

# The constraints are read again once the tree stands, so that the port
# budgets follow it.
set ::clock_tree_built 1
read_stage 4_1_cts func

# Spare flip-flops stay at their size once the tree holds them, since a
# metal fix can't resize them later.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement

# Electrical repair
# The tree's gate copies spread the test enable over the whole die, behind
# a gate that case analysis holds constant in both modes, so repair leaves
# its net alone. The test ports are freed for this repair alone, and the
# constraints are read again behind it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_all_nets -slew_margin 20 -cap_margin 10
read_constraints func
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at both
# The SRAM has a typical view only, and the hold margin covers what the
# extracted wires and the router's detours take back.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency_summary $build/reports/4_2_repair.latency.rpt
report_stage 4_2_repair
save_stage 4_2_repair
