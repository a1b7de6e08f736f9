# Hand-off views of semeru_jtg shared by all corners: netlists, abstract and
# the constraints of one mode (MODE, from the SDC file given as SDC)

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set sdc_file($mode) [file normalize $::env(SDC)]
set ::clock_tree_built 1
read_stage 6_final $mode

# A second speed grade of the same layout takes only its constraints, under
# a name of its own (VIEW_NAME).
set views $build/views
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
}
write_sdc $views/$view_name.$mode.sdc
if {$mode ne "func"} {
    exit
}

# Netlists without and with supply connections
if {$view_name eq $design} {
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/$design.pg.v

    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The timing views take the functional constraints without the driving
# cells, which name the slow library and would add its port buffer to every
# arc of the fast view.
set source [open $views/$view_name.func.sdc]
set target [open $views/$view_name.views.sdc w]
set dropping 0
while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        set dropping 1
    }
    if {!$dropping} {
        puts $target $line
    }
    if {![string match {*\\} $line]} {
        set dropping 0
    }
}
close $source
close $target
