# Cells and nets of the clock networks, from the clock ports down through
# repeaters and clock gates

proc clock_networks {block ports} {
    set cells {}
    set nets {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on the clock port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [clock_sinks $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[repeater_kind $master] eq "" && ![is_clock_gate $master]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne [clock_input $inst]} {
                continue
            }
            dict set cells [$inst getName] $inst
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return [list $cells $nets]
}
