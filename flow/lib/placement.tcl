# Placing single cells by hand on free sites of the rows

# Row segments by their lower edge, and the spans that placed cells hold there
proc index_rows {} {
    global row_segments row_taken row_keys row_pitch row_base
    array unset row_segments
    array unset row_taken
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        lappend row_segments($y) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        set row_taken($y) {}
        set row_pitch [$box dy]
    }
    set row_keys [lsort -integer [array names row_segments]]
    set row_base [lindex $row_keys 0]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            mark_taken $inst
        }
    }
}

proc mark_taken {inst} {
    global row_taken row_pitch row_base
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_pitch)}]
    set last [expr {([$box yMax] - $row_base - 1) / $row_pitch}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$row_base + $index * $row_pitch}]
        if {[info exists row_taken($y)]} {
            lappend row_taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

proc span_free {y x0 x1} {
    global row_taken
    foreach span $row_taken($y) {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# Puts a single-row cell on the free site nearest to (x, y), in database
# units, the cost being the distance in x plus that in y.
proc place_on_free_site {inst x y {status PLACED}} {
    global row_segments row_keys
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_y $row_keys {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        foreach segment $row_segments($row_y) {
            lassign $segment west east orient site
            if {$east - $west < $width} {
                continue
            }
            set start [expr {$west + round(double($x - $west) / $site) * $site}]
            set start [expr {min(max($start, $west), $east - $width)}]
            for {set step 0} {1} {incr step} {
                set shift [expr {$step * $site}]
                if {$best ne "" && $dy + $shift >= [lindex $best 0]} {
                    break
                }
                if {$start - $shift < $west && $start + $shift + $width > $east} {
                    break
                }
                set found {}
                foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
                    if {$candidate >= $west && $candidate + $width <= $east
                        && [span_free $row_y $candidate [expr {$candidate + $width}]]} {
                        set found $candidate
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {$dy + abs($found - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $found $row_y $orient]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost found row_y orient
    $inst setOrient $orient
    $inst setLocation $found $row_y
    $inst setPlacementStatus $status
    mark_taken $inst
    return $inst
}
