# Global route overflow by region of the floorplan

# Overflow of a congestion report by region; returns the total and writes
# the table
proc report_overflow_by_region {congestion table_file} {
    global sram_master
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]

    # Regions: the bands between the macro rows, and the gaps and channels
    # of each row from west to east. One row has a south and a north band,
    # two have a middle band too, and their end gaps carry the row's name.
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set box [$inst getBBox]
            regsub {^u_([^./]+).*} [$inst getName] {\1} short
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $short]
        }
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {[llength $row_keys] == 1} {
        set bands {south_band north_band}
        set prefixes {{}}
    } else {
        set bands {south_band middle_band north_band}
        set prefixes {south_ north_}
    }
    set regions {}
    set names {}
    set row_spans {}
    foreach key $row_keys prefix $prefixes {
        set boxes [lsort -integer -index 0 [dict get $rows $key]]
        set row_top [lindex $boxes 0 2]
        lappend row_spans [expr {double($key) / $dbu}] [expr {double($row_top) / $dbu}]
        set west [$core xMin]
        set west_name ${prefix}west
        foreach box $boxes {
            lassign $box x0 x1 y1 short
            set name [expr {$west_name eq "${prefix}west" ? "${prefix}west_end" : "${west_name}_$short"}]
            lappend regions $name [expr {double($west) / $dbu}] [expr {double($x0) / $dbu}] \
                [expr {double($key) / $dbu}] [expr {double($row_top) / $dbu}]
            lappend names $name
            set west $x1
            set west_name $short
        }
        lappend regions ${prefix}east_end [expr {double($west) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
            [expr {double($key) / $dbu}] [expr {double($row_top) / $dbu}]
        lappend names ${prefix}east_end
    }

    foreach region [concat $bands $names] {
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
        set band 0
        set where ""
        foreach {bottom top} $row_spans {
            if {$y > $top} {
                incr band
            } elseif {$y >= $bottom} {
                set where inside
            }
        }
        if {$where eq ""} {
            set where [lindex $bands $band]
        } else {
            foreach {name west east bottom top} $regions {
                if {$x >= $west && $x < $east && $y >= $bottom && $y <= $top} {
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
    puts $table [format "%-16s %8s %8s" region overflow edges]
    foreach region [concat $bands $names] {
        puts $table [format "%-16s %8d %8d" $region $overflow($region) $edges_over($region)]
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
