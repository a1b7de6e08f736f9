# Load of every net at the slow corner, on wiring extracted with the
# maximum rules, with its driver's master and pin

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]

read_db $::env(ECO_DB)
read_timing_libraries
read_constraints func
extract_parasitics -ext_model_file $rc_rules(max)
write_spef $::env(LOADS).spef
read_spef -corner ss_100C_1v60 $::env(LOADS).spef

set block [ord::get_db_block]
set out [open $::env(LOADS) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set load [expr {1000.0 * [get_property [get_nets [$net getName]] capacitance]}]
            puts $out [format "%s %s/%s %.3f" [string map {\\ {}} [$net getName]] \
                           [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $load]
            incr count
            break
        }
    }
}
close $out
puts "Loads: $count nets"
