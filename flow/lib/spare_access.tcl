# Free spare outputs, held from other nets' met1 while the router runs
#
# A spare's output has no net until a metal fix takes it, so the router
# would run other nets' met1 over it and leave the fix no access point
# there. Each free output gets a met1 obstruction the size of an access
# via's pad on one track crossing inside the pin, for the length of a
# detailed route; the saved databases have none. A larger one, over the
# whole pin, shut in the neighbouring input pins. The inputs sit on the
# group's tie net, whose access the fix takes over.

proc spare_output_pad {iterm x_grid y_grid} {
    set dbu [[ord::get_db_block] getDefUnits]
    set inside [expr {round(0.085 * $dbu)}]
    lassign $x_grid x_origin x_step
    lassign $y_grid y_origin y_step
    set best {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "li1"} {
            continue
        }
        set x0 [expr {[$rect xMin] + $inside}]
        set x1 [expr {[$rect xMax] - $inside}]
        set y0 [expr {[$rect yMin] + $inside}]
        set y1 [expr {[$rect yMax] - $inside}]
        set area [expr {double([$rect dx]) * [$rect dy]}]
        for {set y [expr {$y_origin + (($y0 - $y_origin + $y_step - 1) / $y_step) * $y_step}]} {$y <= $y1} {incr y $y_step} {
            for {set x [expr {$x_origin + (($x0 - $x_origin + $x_step - 1) / $x_step) * $x_step}]} {$x <= $x1} {incr x $x_step} {
                if {$best eq "" || $area > [lindex $best 2]} {
                    set best [list $x $y $area]
                }
            }
        }
    }
    return [lrange $best 0 1]
}

proc detailed_route_holding_spares {args} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set met1 [$tech findLayer met1]
    set dbu [$block getDefUnits]
    set pad_x [expr {round(0.145 * $dbu)}]
    set pad_y [expr {round(0.115 * $dbu)}]
    set y_tracks [[$block findTrackGrid $met1] getGridY]
    set x_tracks [[$block findTrackGrid [$tech findLayer met2]] getGridX]
    set y_grid [list [lindex $y_tracks 0] [expr {[lindex $y_tracks 1] - [lindex $y_tracks 0]}]]
    set x_grid [list [lindex $x_tracks 0] [expr {[lindex $x_tracks 1] - [lindex $x_tracks 0]}]]
    set held {}
    set missed 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[a-z]+_[0-9]+_(inv|buf|buf8|nand2|nor2|and2|or2|xor2|xnor2|mux2)_[0-9]+$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
                continue
            }
            set pad [spare_output_pad $iterm $x_grid $y_grid]
            if {$pad eq ""} {
                incr missed
                continue
            }
            lassign $pad x y
            lappend held [odb::dbObstruction_create $block $met1 [expr {$x - $pad_x}] [expr {$y - $pad_y}] \
                              [expr {$x + $pad_x}] [expr {$y + $pad_y}]]
        }
    }
    puts "Spares: [llength $held] free outputs held from other nets' met1, $missed without a track crossing"
    catch {detailed_route {*}$args} result options
    foreach obstruction $held {
        odb::dbObstruction_destroy $obstruction
    }
    return -options $options $result
}
