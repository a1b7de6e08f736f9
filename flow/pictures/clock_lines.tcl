# Flight lines of the line clock's network, from each driver to each of its
# loads, for the clock tree picture (CLOCK_DB, LINES). Each line is written
# with the kind of its driver: the pin, a trunk or tap buffer, a tree
# buffer, a delay pad or a clock gate.

source [file join [file dirname [info script]] .. lib clock_nets.tcl]
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set out [open $::env(LINES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc kind_of {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
        return gate
    }
    if {[string match clock_trunk_* $name] || [string match clock_tap_* $name]} {
        return trunk
    }
    if {[string match clock_pad* $name]} {
        return pad
    }
    return tree
}

set pin [lindex [[$block findBTerm line_clk] getBPins] 0]
set pin_box [$pin getBBox]
set queue [list [list [[$block findBTerm line_clk] getNet] pin [$pin_box xCenter] [$pin_box yCenter]]]
set seen {}
set lines 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net kind x y
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [centre $iterm] sink_x sink_y
        set repeats [expr {[repeater_kind $master] ne "" || [is_clock_gate $master]}]
        puts $out "line $kind [expr {$repeats ? "cell" : "sink"}] $x $y $sink_x $sink_y"
        incr lines
        if {$repeats && [[$iterm getMTerm] getName] eq [clock_input $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue [list $next [kind_of $inst] $sink_x $sink_y]
            }
        }
    }
}
close $out
puts "Clock picture: $lines flight lines of line_clk"
