# Reading the design into a session

proc read_timing_libraries {} {
    global corners corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {mode} {
    global sdc_file platform dont_use_cells
    read_sdc $sdc_file($mode)
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# A synthesized netlist, for the first stage
proc read_netlist {netlist} {
    global lef_files design
    foreach lef $lef_files {
        read_lef $lef
    }
    read_timing_libraries
    read_verilog $netlist
    link_design $design
    read_constraints func
}

# The database that an earlier stage saved; behind the clock tree the
# clocks are propagated
proc read_stage {stage {mode func}} {
    global build signal_layers clock_layers
    read_db $build/$stage.odb
    read_timing_libraries
    read_constraints $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
