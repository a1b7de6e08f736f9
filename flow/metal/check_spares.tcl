# Spares used in a database (CHECK_DB), and every instance held to its place
# and master in the ECO revision's table (REFERENCE)

source [file join [file dirname [info script]] tables.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Table rows: every instance, fillers and taps too, with the pins of spares
set rows {}
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    if {[llength [spare_parts $name]]} {
        set pins [instance_pins $inst]
        incr spares
    }
    dict set rows $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                             [[$inst getMaster] getType] $pins]
}
set table [open $::env(TABLE) w]
dict for {name value} $rows {
    puts $table [list $name {*}$value]
}
close $table
puts "Check: [dict size $rows] instances, $spares of them spares, in $::env(CHECK_DB)"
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
    puts "Check: FAIL the ECO's table $::env(REFERENCE) is empty"
    exit 1
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "Check: FAIL $message"
    }
}
proc place {x y orient} {
    global dbu
    return [format "(%.3f, %.3f) um %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
proc kind {name type} {
    if {[llength [spare_parts $name]]} {
        return spare
    }
    switch -- $type {
        CORE_SPACER { return filler }
        CORE_WELLTAP { return tap }
    }
    return cell
}

# Spares used: those whose pins differ from the ECO's
set used {}
dict for {name base} $reference {
    if {![llength [spare_parts $name]] || ![dict exists $rows $name]} {
        continue
    }
    lassign $base base_master base_x base_y base_orient type base_pins
    lassign [dict get $rows $name] master x y orient type pins
    if {$pins eq $base_pins} {
        continue
    }
    dict set used $name 1
    set changes {}
    foreach {pin net} $pins {
        set before [expr {[dict exists $base_pins $pin] ? [dict get $base_pins $pin] : "-"}]
        if {$net ne $before} {
            lappend changes "$pin $before -> $net"
        }
    }
    puts "Check: used spare $name $master at [place $x $y $orient]: [join $changes {, }]"
    if {$master ne $base_master} {
        fail "used spare $name is $master, in the ECO $base_master"
    }
    if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
        fail "used spare $name is at [place $x $y $orient], in the ECO at [place $base_x $base_y $base_orient]"
    }
}

# Every other instance as in the ECO
dict for {name base} $reference {
    if {[dict exists $used $name]} {
        continue
    }
    lassign $base base_master base_x base_y base_orient type
    set kind [kind $name $type]
    if {![dict exists $rows $name]} {
        fail "$kind $name of the ECO is missing"
        continue
    }
    lassign [dict get $rows $name] master x y orient
    if {$master ne $base_master} {
        fail "$kind $name is $master, in the ECO $base_master"
    } elseif {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
        fail "$kind $name is at [place $x $y $orient], in the ECO at [place $base_x $base_y $base_orient]"
    }
}
dict for {name value} $rows {
    if {![dict exists $reference $name]} {
        fail "[kind $name [lindex $value 4]] $name is new"
    }
}
if {$failures} {
    puts "Check: FAIL [count_of $failures difference] from the ECO's [dict size $reference] instances"
    exit 1
}
puts "Check: [count_of [dict size $used] spare] used, each at its place, orientation and master in the ECO;\
      every other instance as in the ECO"
