# Walking clock networks in the database

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# Buffer or inverter: one input A and one output, X or Y
proc repeater_kind {master} {
    set signals {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend signals [$mterm getName]
        }
    }
    switch -- [lsort $signals] {
        {A X} { return buffer }
        {A Y} { return inverter }
    }
    return {}
}

# The port at the root of a clock pin's network, through gates, buffers and
# inverters, and the count of inversions on the way
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inversions]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[repeater_kind $master] ne ""} {
            if {[repeater_kind $master] eq "inverter"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list {} $inversions]
}

# Loads of a clock net: clock pins of flops, macros, gates and repeaters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Output of a repeater or a gate in a clock network, and the input that the
# clock enters
proc output_net {inst} {
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return [[$inst findITerm [expr {[repeater_kind $master] eq "inverter" ? "Y" : "X"}]] getNet]
}

proc clock_input {inst} {
    return [expr {[is_clock_gate [$inst getMaster]] ? "CLK" : "A"}]
}

# Clock pins of registers and macros below a net, through repeaters and gates
proc register_pins {net} {
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[repeater_kind $master] ne "" || [is_clock_gate $master]} {
            lappend pins {*}[register_pins [output_net $inst]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Mean late arrival of the clock at the registers below a repeater or gate
proc mean_arrival {inst} {
    set total 0.0
    set pins [register_pins [output_net $inst]]
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}
