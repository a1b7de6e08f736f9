# Pin access of the free spare gates on a routed database
#
# A metal fix reaches a spare's pin through a via on one of its access
# points, so each signal pin of a free spare must keep at least one access
# point whose via pad on met1 clears every other net's met1 and vias by the
# met1 spacing. The group's tie nets are left out, since a fix that takes a
# spare routes them again. Metal fill is no obstacle either, since the fix
# clears it around its wiring.

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set met1 [$tech findLayer met1]

# Via pad of the access via (L1M1_PR) on met1, with the met1 spacing
set pad_x [expr {round(0.145 * $dbu)}]
set pad_y [expr {round(0.115 * $dbu)}]
set spacing [expr {round([$met1 getSpacing])}]
set reach_x [expr {$pad_x + $spacing}]
set reach_y [expr {$pad_y + $spacing}]

# Free spare gates: every input on a tie cell's net
proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_master} {
            return $net
        }
    }
    return -1
}
set gate_kinds {inv buf buf8 nand2 nor2 and2 or2 xor2 xnor2 mux2}
set pins {}
set free_spares {}
set free_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind ni $gate_kinds} {
        continue
    }
    set free 1
    set own {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [tie_net $iterm]
            if {$net eq "-1"} {
                set free 0
            }
        }
    }
    if {!$free} {
        continue
    }
    incr free_count
    lappend free_spares $inst
}

# The router finds access points for connected pins only, so each free
# output gets a net of its own here; nothing is saved.
set probe_count 0
foreach inst $free_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            $inst setDoNotTouch 0
            set net [odb::dbNet_create $block access_probe_$probe_count]
            $net setSigType SIGNAL
            $iterm connect $net
            incr probe_count
        }
    }
}
pin_access

# Vias of the tie nets onto the spares' inputs, where the tie's access
# lies; a fix that takes the input takes that access over
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set tie_vias {}
foreach inst $free_spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [$net getWire] eq "NULL" || [dict exists $tie_vias [$net getName]]} {
            continue
        }
        set centres {}
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia] && [string match L1M1* [[$shape getTechVia] getName]]} {
                lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
        dict set tie_vias [$net getName] $centres
    }
}

# Access points are given from the placed cell's corner
foreach inst $free_spares {
    set corner [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set points {}
        set box [$iterm getBBox]
        foreach ap [$iterm getAccessPoints] {
            if {[[$ap getLayer] getName] ne "li1"} {
                continue
            }
            lassign [$ap getPoint] x y
            set x [expr {[$corner xMin] + $x}]
            set y [expr {[$corner yMin] + $y}]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend points [list $x $y]
            }
        }
        set net_name [[$iterm getNet] getName]
        if {[$iterm isInputSignal] && [dict exists $tie_vias $net_name]} {
            foreach centre [dict get $tie_vias $net_name] {
                lassign $centre x y
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer rect
                    if {[$layer getName] eq "li1" && $x >= [$rect xMin] && $x <= [$rect xMax] &&
                        $y >= [$rect yMin] && $y <= [$rect yMax]} {
                        lappend points $centre
                    }
                }
            }
        }
        regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> group
        lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
                          [list [[$iterm getNet] getName] ${group}_low ${group}_high] [lsort -unique $points]]
    }
}

# Bins of 10 um around the pins, so that only nearby metal is kept
set bin [expr {round(10.0 * $dbu)}]
set wanted {}
foreach pin $pins {
    foreach point [lindex $pin 2] {
        dict set wanted [expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}] 1
    }
}
proc add_box {net_name x0 y0 x1 y1} {
    global bin wanted boxes reach_x reach_y
    for {set i [expr {($x0 - $reach_x) / $bin}]} {$i <= ($x1 + $reach_x) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach_y) / $bin}]} {$j <= ($y1 + $reach_y) / $bin} {incr j} {
            if {[dict exists $wanted $i,$j]} {
                lappend boxes($i,$j) [list $net_name $x0 $y0 $x1 $y1]
            }
        }
    }
}

# Met1 of the nets: wires, and vias that hold met1 (their whole outline)
set shape_count 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set has_met1 0
                foreach via_box [[$shape getTechVia] getBoxes] {
                    if {[$via_box getTechLayer] eq $met1} {
                        set has_met1 1
                    }
                }
                if {!$has_met1} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $met1} {
                continue
            }
            add_box $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr shape_count
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                set has_met1 0
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $met1} {
                        set has_met1 1
                    }
                }
                if {!$has_met1} {
                    continue
                }
            } elseif {[$sbox getTechLayer] ne $met1} {
                continue
            }
            add_box $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            incr shape_count
        }
    }
}

# Each pin needs one access point whose pad clears the other nets' met1
set out [open $::env(ACCESS_REPORT) w]
set shut 0
set no_points 0
foreach pin $pins {
    lassign $pin name own points
    if {[llength $points] == 0} {
        puts $out "$name no access point"
        incr no_points
        incr shut
        continue
    }
    set open 0
    set blockers {}
    foreach point $points {
        lassign $point x y
        set clear 1
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        if {[info exists boxes($key)]} {
            foreach item $boxes($key) {
                lassign $item net_name x0 y0 x1 y1
                if {$net_name in $own} {
                    continue
                }
                # Euclidean gap between the pad and the shape, as the
                # spacing rule reads corners
                set dx [expr {max(0, $x0 - ($x + $pad_x), ($x - $pad_x) - $x1)}]
                set dy [expr {max(0, $y0 - ($y + $pad_y), ($y - $pad_y) - $y1)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    set clear 0
                    dict set blockers $net_name 1
                }
            }
        }
        if {$clear} {
            set open 1
            break
        }
    }
    if {!$open} {
        puts $out "$name shut in by [lsort [dict keys $blockers]] at [llength $points] access points"
        incr shut
    }
}
close $out
puts "Check: $free_count free spare gates, [llength $pins] signal pins, $shape_count met1 shapes near them"
if {$shut > 0} {
    puts "Check: FAIL $shut pins have no access point clear of other nets' met1 ($no_points with none at all), see $::env(ACCESS_REPORT)"
    exit 1
}
puts "Check: every signal pin of the free spare gates has an access point clear of other nets' met1"
