# Settings of semeru_jtg shared by every stage

set design semeru_jtg
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build $::env(BUILD)
file mkdir $build/reports

source $flow_dir/lib/read.tcl
source $flow_dir/lib/write.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/placement.tcl
source $flow_dir/lib/clock_nets.tcl
source $flow_dir/lib/congestion.tcl
source $flow_dir/lib/spare_access.tcl
source [file join $flow_dir .. tools layout.tcl]

# Kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAM's abstract is the run-time copy with gate areas on its inputs.
set lef_files [list \
    $platform/lef/sky130_fd_sc_hd.tlef \
    $platform/lef/sky130_fd_sc_hd_merged.lef \
    $build/views/$sram_master.lef]

# Corners
# The SRAM has a typical view only, so both corners read it; the SDC derates
# it by 10%. The copy under build/ lacks the 0.04 ns pin slew limit that no
# cell can meet.
set sram_lib $build/views/${sram_master}_TT_1p8V_25C.lib
set corners {ss_100C_1v60 ff_n40C_1v95}
set corner_libs [dict create \
    ss_100C_1v60 [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib] \
    ff_n40C_1v95 [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]]
set setup_corner ss_100C_1v60

# Hand-off corners with their extraction rules
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set rc_rules [list \
    max $rules_dir/rules.openrcx.sky130A.max.calibre \
    nom $rules_dir/rules.openrcx.sky130A.nom.calibre \
    min $rules_dir/rules.openrcx.sky130A.min.calibre]
set view_corners [dict create \
    ss_100C_1v60 [list max $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib] \
    tt_025C_1v80 [list nom $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib] \
    ff_n40C_1v95 [list min $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]]

# Revision
# The compact derivative is laid out anew by the same stages, with the
# settings below where its floorplan differs from the base's strip.
set revision base
if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "compact"} {
    set revision compact
}

# Constraints
# The compact derivative has the ECO revision's interface and is laid out
# at its faster speed grade, the FEC rate's 12.00 ns; the 77.76 MHz grade is
# signed off on the same layout under the ECO revision's constraints.
set constraints_dir [file normalize $flow_dir/../constraints]
if {$revision eq "compact"} {
    set constraints_dir $constraints_dir/fec
}
set sdc_file(func) $constraints_dir/func.sdc
set sdc_file(shift) $constraints_dir/shift.sdc

# Floorplan
# A macro row lists its SRAM wrappers west to east with their orientation.
if {$revision eq "compact"} {
    set floorplan_utilization 0.53
    set floorplan_aspect 2.0
    # The outline stays as released in 1.4, where 53% of the first
    # synthesis in a 2:1 rectangle gave this core; the chip has placed it.
    set floorplan_core {2952.74 1476.96}
    # The west pins keep their places too, along release 1.4's middle band
    # between the rows.
    set west_pin_span {518.5 929.96}
    set macro_rows {
        south {u_tb0 R180 u_tb1 MX u_tb2 R180 u_tb3 MX}
        north {u_epa R0 u_prf R0 u_epb MY}
    }
    set band_heights {south 100.0 middle 430.0 north 105.0}
    set north_channel 60.0
    set north_row_ends centred
    set least_channel 60.0
    set placement_density 0.35
    set table_padding 0
    set route_setup_repair 1
    set south_taps 4
} else {
    set floorplan_utilization 0.46
    set floorplan_aspect 5.0
    set macro_rows {
        row {u_tb0 R0 u_tb1 MY u_epa R0 u_prf R0 u_epb MY u_tb2 R0 u_tb3 MY}
    }
    set band_heights {south 430.0 north 130.0}
    set least_channel 50.0
    set placement_density 0.4
    set table_padding 0
    set route_setup_repair 0
}

# Cells
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Supplies
set power_net VPWR
set ground_net VGND

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4
