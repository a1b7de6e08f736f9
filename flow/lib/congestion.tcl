# Global route overflow by region of the floorplan

# Regions: the bands, and the gaps and channels of the macro row from west
# to east. Returns the total overflow and writes the table.
proc report_overflow_by_region {congestion table_file} {
    global sram_master
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set row_bottom [expr {double([lindex $boxes 0 2]) / $dbu}]
    set row_top [expr {double([lindex $boxes 0 3]) / $dbu}]
    set names {west_end tb0_tb1 tb1_epa epa_prf prf_epb epb_tb2 tb2_tb3 east_end}
    set edges [list [$core xMin]]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 1]
    }
    lappend edges [$core xMax]
    set regions {}
    foreach name $names {x0 x1} $edges {
        lappend regions $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]
    }

    foreach region [concat south_band north_band $names] {
        set overflow($region) 0
        set edges_over($region) 0
    }
    set over 0
    set file [open $congestion]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            continue
        }
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $row_bottom} {
            set where south_band
        } elseif {$y > $row_top} {
            set where north_band
        } else {
            set where inside
            foreach {name west east} $regions {
                if {$x >= $west && $x < $east} {
                    set where $name
                }
            }
            if {$where eq "inside"} {
                continue
            }
        }
        incr overflow($where) $over
        incr edges_over($where)
    }
    close $file

    set total 0
    set table [open $table_file w]
    puts $table [format "%-12s %8s %8s" region overflow edges]
    foreach region [concat south_band north_band $names] {
        puts $table [format "%-12s %8d %8d" $region $overflow($region) $edges_over($region)]
        incr total $overflow($region)
    }
    close $table
    return $total
}

# Outline, macros and layers for the congestion map
proc write_congestion_outline {file adjustments} {
    global sram_master
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set out [open $file w]
    set die [$block getDieArea]
    puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach {layer adjustment} $adjustments {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        puts $out "layer $layer [$tech_layer getDirection] [$tech_layer getPitch] $adjustment"
    }
    close $out
}
