# Nets and spares of a database, as the metal fix's checks compare them
# with the ECO revision

# Cut layer of a via, by the via's name
proc via_cut_layer {via} {
    global via_cut_layers
    set name [$via getName]
    if {![info exists via_cut_layers($name)]} {
        set via_cut_layers($name) unknown
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                set via_cut_layers($name) [$layer getName]
            }
        }
    }
    return $via_cut_layers($name)
}

# Routed shapes of a net, sorted: {layer x0 y0 x1 y1} for a segment or
# patch, {cut layer via x y} for a via
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list [via_cut_layer $via] [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Special wires of a net, in the same form
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list [via_cut_layer $via] [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# Instance pins as inst/pin and ports by their name, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# One row for each net: kind (supply, clock or signal), pins, wire shapes
# and special shapes
proc net_rows {block clock_nets} {
    set rows {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            set kind supply
        } elseif {[dict exists $clock_nets $name]} {
            set kind clock
        } else {
            set kind signal
        }
        dict set rows $name [list $kind [net_pins $net] [wire_shapes $net] [special_shapes $net]]
    }
    return $rows
}

proc write_net_rows {file rows} {
    set table [open $file w]
    dict for {name row} $rows {
        puts $table [list $name {*}$row]
    }
    close $table
}

proc read_net_rows {file} {
    set rows {}
    set table [open $file]
    while {[gets $table line] >= 0} {
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
    close $table
    return $rows
}

# Names of the nets whose pins or shapes differ between two sets of rows,
# kind aside, with those only in one of them
proc changed_nets {reference rows} {
    set changed {}
    dict for {name row} $rows {
        if {![dict exists $reference $name]
            || [lrange [dict get $reference $name] 1 end] ne [lrange $row 1 end]} {
            lappend changed $name
        }
    }
    dict for {name row} $reference {
        if {![dict exists $rows $name]} {
            lappend changed $name
        }
    }
    return [lsort $changed]
}

# Items of the first list that the second lacks
proc list_minus {first second} {
    set index {}
    foreach item $second {
        dict set index $item 1
    }
    set rest {}
    foreach item $first {
        if {![dict exists $index $item]} {
            lappend rest $item
        }
    }
    return $rest
}

# A shape in microns, for messages
proc shape_text {shape dbu} {
    if {[llength $shape] == 4} {
        lassign $shape cut via x y
        return [format "%s %s at (%.3f, %.3f)" $cut $via [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $shape layer x0 y0 x1 y1
    return [format "%s (%.3f, %.3f)-(%.3f, %.3f)" $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

proc count_of {count word} {
    return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

# Pins lost and gained, for messages
proc pin_changes {gone new} {
    set parts {}
    foreach {word pins} [list lost $gone gained $new] {
        if {[llength $pins]} {
            lappend parts "$word [count_of [llength $pins] pin] ([join [lrange $pins 0 4]][expr {[llength $pins] > 5 ? " ..." : ""}])"
        }
    }
    return [join $parts { and }]
}

# Region, group, type and index of a spare's name,
# spare_<region>_<group>_<type>_<index>; empty for other names
proc spare_parts {name} {
    if {[regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> region group type index]} {
        return [list $region $group $type $index]
    }
    return {}
}

proc is_tie {master} {
    return [expr {[$master findMTerm HI] ne "NULL" && [$master findMTerm LO] ne "NULL"}]
}

# An unused spare has its inputs open, on a tie, or on its own output, and
# its outputs reach no other pin. A spare flop keeps its clock and scan
# enable whether used or not.
proc spare_idle {inst} {
    set own {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set own [[$iterm getNet] getName] 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    return 0
                }
            }
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SCE} || [dict exists $own [$net getName]]} {
            continue
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![is_tie [[$driver getInst] getMaster]]} {
            return 0
        }
    }
    return 1
}

# Signal pins of an instance and their nets
proc instance_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $pins
}
