# Feed points of the met5 straps at the east and west edges, as sign-off's
# power sources

source [file join [file dirname [info script]] setup.tcl]
read_db $build/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set report [open $build/reports/power_sources.toml w]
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
                lappend points [format {["met5", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report
