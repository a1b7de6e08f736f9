# Holds the SRAM macros of a semeru_jtg database (CHECK_DB), the instances
# of master SRAM_MASTER, to the place and orientation they have in the base
# revision. Writes the database's own table to TABLE and compares it with
# REFERENCE, the base's table, if given. A table without SRAMs fails.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master $::env(SRAM_MASTER)

# Table rows: name x y orient
set master [[ord::get_db] findMaster $sram_master]
set rows {}
if {$master ne "NULL"} {
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            dict set rows [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
}
if {![dict size $rows]} {
    puts "Check: FAIL no SRAM ($sram_master) in $::env(CHECK_DB)"
    exit 1
}
set table [open $::env(TABLE) w]
foreach name [lsort [dict keys $rows]] {
    puts $table [list $name {*}[dict get $rows $name]]
}
close $table
puts "Check: [dict size $rows] SRAMs in $::env(CHECK_DB)"
if {![info exists ::env(REFERENCE)]} {
    exit 0
}

# Comparison with the base
set reference {}
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $reference]} {
    puts "Check: FAIL the base's table $::env(REFERENCE) holds no SRAM"
    exit 1
}

proc place {x y} {
    global dbu
    return [format "(%.3f, %.3f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "Check: FAIL $message"
}
dict for {name base} $reference {
    if {![dict exists $rows $name]} {
        fail "SRAM $name of the base is missing"
        continue
    }
    lassign $base base_x base_y base_orient
    lassign [dict get $rows $name] x y orient
    if {$x != $base_x || $y != $base_y} {
        fail "SRAM $name is at [place $x $y], in the base at [place $base_x $base_y]"
    }
    if {$orient ne $base_orient} {
        fail "SRAM $name is $orient, in the base $base_orient"
    }
}
dict for {name value} $rows {
    if {![dict exists $reference $name]} {
        fail "SRAM $name is new"
    }
}
if {$failures} {
    puts "Check: FAIL $failures differences from the base's [dict size $reference] SRAMs"
    exit 1
}
puts "Check: [dict size $rows] SRAMs at their base place and orientation"
