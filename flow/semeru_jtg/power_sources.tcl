# Feed points of the met5 straps at the east and west edges, as sign-off's
# power sources

source [file join [file dirname [info script]] setup.tcl]
read_db $build/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set report [open $::env(POWER_SOURCES) w]
puts $report "# Written by flow/semeru_jtg/power_sources.tcl from the final layout (make power-sources)"
puts $report "# IR feed points: one point 1 um inside the die at each end of each met5 strap,"
puts $report "# where the chip grid continues the straps at the east and west edges"
puts $report ""
puts $report {[power]}
puts $report {mode = "func"}
foreach net [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$wire xMin] / double($dbu) + 1.0}] [expr {[$wire xMax] / double($dbu) - 1.0}]] {
                lappend points [format {    ["met5", %.3f, %.3f],} $x $y]
            }
        }
    }
    puts $report "sources.$net = \["
    puts $report [join $points "\n"]
    puts $report "\]"
}
close $report
