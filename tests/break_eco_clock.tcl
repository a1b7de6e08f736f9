# Writes a copy of the ECO database (CHECK_DB) into BROKEN_DB with one leaf
# clock buffer resized and moved, and one register moved to another leaf

source [file join [file dirname [info script]] .. flow lib clock_nets.tcl]
source [file join [file dirname [info script]] .. flow eco clock_networks.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [clock_networks $block {line_clk ctrl_clk}] cells nets

# The first two leaf buffers by name with registers below them
set leaves {}
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    if {[string match clkbuf_leaf_* $name] && [llength [register_pins [output_net $inst]]]} {
        lappend leaves $inst
    }
    if {[llength $leaves] == 2} {
        break
    }
}
if {[llength $leaves] < 2} {
    error "fewer than two leaf buffers in $::env(CHECK_DB)"
}
lassign $leaves first second

set master [[$first getMaster] getName]
set other [expr {$master eq "sky130_fd_sc_hd__clkbuf_8" ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]
$first swapMaster [[ord::get_db] findMaster $other]
lassign [$first getLocation] x y
$first setLocation [expr {$x + 4600}] $y
puts "Broken: [$first getName] is $other, not $master, and 4.6 um further east"

set register [lindex [clock_sinks [output_net $first]] 0]
set from [$register getNet]
$register disconnect
$register connect [output_net $second]
puts "Broken: [[$register getInst] getName] moved from [$from getName] to [[output_net $second] getName]"

write_db $::env(BROKEN_DB)
