# Hand-off views of semeru_jtg shared by all corners: netlist, abstract and
# constraints

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 6_final

set views $build/views
write_verilog -remove_cells $fill_cells $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Functional constraints as the layout reads them
write_sdc $views/$design.func.sdc

# The timing views take the functional constraints without the driving
# cells, which name the slow library and would add its port buffer to every
# arc of the fast view.
set source [open $views/$design.func.sdc]
set target [open $views/$design.views.sdc w]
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
