# Unused spares of a database (CHECK_DB) by region and type, into TABLE, and
# against the ECO revision's table (REFERENCE) into the report REPORT

source [file join [file dirname [info script]] tables.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Table rows: region, group, type, master and whether the spare is unused;
# the groups' tie cells aside
set rows {}
set unread {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set parts [spare_parts $name]
    if {![llength $parts]} {
        lappend unread $name
        continue
    }
    if {[is_tie [$inst getMaster]]} {
        continue
    }
    lassign $parts region group type
    dict set rows $name [list $region $group $type [[$inst getMaster] getName] [spare_idle $inst]]
}
if {[llength $unread]} {
    puts "Check: FAIL [count_of [llength $unread] instance] named spare_* but not\
          spare_<region>_<group>_<type>_<index>, such as [lrange $unread 0 4]"
    exit 1
}
if {![dict size $rows]} {
    puts "Check: FAIL no spare cells in $::env(CHECK_DB)"
    exit 1
}
set table [open $::env(TABLE) w]
dict for {name value} $rows {
    puts $table [list $name {*}$value]
}
close $table
set unused 0
dict for {name value} $rows {
    incr unused [lindex $value 4]
}
puts "Check: [dict size $rows] spares, $unused of them unused, in $::env(CHECK_DB)"
if {![info exists ::env(REFERENCE)]} {
    exit 0
}

set reference {}
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $reference]} {
    puts "Check: FAIL the ECO's table $::env(REFERENCE) holds no spare"
    exit 1
}

# Counts by region and type, now and in the ECO
proc counts {rows} {
    set counts {}
    dict for {name value} $rows {
        lassign $value region group type master idle
        dict incr counts [list $region $type total]
        dict incr counts [list $region $type unused] $idle
    }
    return $counts
}
set now [counts $rows]
set before [counts $reference]
proc count {counts region type what} {
    set key [list $region $type $what]
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Regions and types in the spare rule's order, then any others
set regions {}
set types {}
foreach key [concat [dict keys $now] [dict keys $before]] {
    lassign $key region type
    if {$region ni $regions} {
        lappend regions $region
    }
    if {$type ni $types} {
        lappend types $type
    }
}
proc in_order {names order} {
    set sorted {}
    foreach name $order {
        if {$name in $names} {
            lappend sorted $name
        }
    }
    return [concat $sorted [lsort [list_minus $names $sorted]]]
}
set regions [in_order $regions {regbank overlay frameseq marker edgeplacer north}]
set types [in_order $types {inv nand2 nor2 and2 or2 xor2 xnor2 mux2 buf buf8 diode flop}]

# Report: unused of all in each region and type
set report [open $::env(REPORT) w]
puts $report "Spares left unused by region and type, unused/all, in $::env(CHECK_DB)"
set line [format %-11s region]
foreach type [concat $types all] {
    append line [format " %7s" $type]
}
puts $report $line
set used {}
foreach region [concat $regions all] {
    set line [format %-11s $region]
    set region_unused 0
    set region_total 0
    foreach type $types {
        set cell_unused 0
        set cell_total 0
        foreach each [expr {$region eq "all" ? $regions : [list $region]}] {
            incr cell_unused [count $now $each $type unused]
            incr cell_total [count $now $each $type total]
            if {$region ne "all"} {
                set taken [expr {[count $before $each $type unused] - [count $now $each $type unused]}]
                if {$taken} {
                    lappend used "$each $type $taken"
                }
            }
        }
        incr region_unused $cell_unused
        incr region_total $cell_total
        append line [format " %7s" $cell_unused/$cell_total]
    }
    append line [format " %7s" $region_unused/$region_total]
    puts $report $line
}
close $report

set ecos_unused 0
dict for {name value} $reference {
    incr ecos_unused [lindex $value 4]
}
puts "Check: [count_of [expr {$ecos_unused - $unused}] spare] taken since the ECO, by region and type:\
      [expr {[llength $used] ? [join $used {, }] : "none"}]"
puts "Check: $unused of [dict size $rows] spares left unused, by region and type in $::env(REPORT)"
