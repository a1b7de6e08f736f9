# Counts the instances of a semeru_jtg database (CHECK_DB) that were added,
# removed, resized or moved against the base revision, and fails above
# TOUCHED_LIMIT percent of the base's instances. Writes the database's own
# table to TABLE and compares it with REFERENCE, the base's table, if given.
# Fillers come and go with every route and taps are locked, so neither
# counts.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    dict set rows [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set table [open $::env(TABLE) w]
dict for {name value} $rows {
    puts $table [list $name {*}$value]
}
close $table
puts "Check: [dict size $rows] instances in $::env(CHECK_DB), fillers and taps aside"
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
    puts "Check: FAIL the base's table $::env(REFERENCE) is empty"
    exit 1
}

# Differences by kind; a cell both resized and moved counts once, as resized
set names {added {} removed {} resized {} moved {}}
dict for {name value} $rows {
    if {![dict exists $reference $name]} {
        dict lappend names added $name
        continue
    }
    set base [dict get $reference $name]
    if {[lindex $value 0] ne [lindex $base 0]} {
        dict lappend names resized $name
    } elseif {$value ne $base} {
        dict lappend names moved $name
    }
}
dict for {name value} $reference {
    if {![dict exists $rows $name]} {
        dict lappend names removed $name
    }
}
set touched 0
dict for {kind list} $names {
    incr touched [llength $list]
    if {[llength $list]} {
        puts "Check: [llength $list] $kind, such as [lrange $list 0 4]"
    }
}

set limit $::env(TOUCHED_LIMIT)
set share [expr {100.0 * $touched / [dict size $reference]}]
set summary [format "%d of %d instances touched (%.2f%%, limit %s%%): %d added, %d removed, %d resized, %d moved" \
                 $touched [dict size $reference] $share $limit \
                 [llength [dict get $names added]] [llength [dict get $names removed]] \
                 [llength [dict get $names resized]] [llength [dict get $names moved]]]
if {$share > $limit} {
    puts "Check: FAIL $summary, over the limit"
    exit 1
}
puts "Check: $summary"
