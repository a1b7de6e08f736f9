# Nets of a database (CHECK_DB) whose pins or wires differ from the ECO
# revision's table (REFERENCE), listed in REPORT

source [file join [file dirname [info script]] .. lib clock_nets.tcl]
source [file join [file dirname [info script]] .. eco clock_networks.tcl]
source [file join [file dirname [info script]] tables.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

lassign [clock_networks $block {line_clk ctrl_clk}] clock_cells clock_nets
set rows [net_rows $block $clock_nets]
write_net_rows $::env(TABLE) $rows
set shape_count 0
dict for {name row} $rows {
    incr shape_count [llength [lindex $row 2]]
}
puts "Check: [dict size $rows] nets with $shape_count wire shapes in $::env(CHECK_DB)"
if {!$shape_count} {
    puts "Check: FAIL the nets of $::env(CHECK_DB) have no wires"
    exit 1
}
if {![info exists ::env(REFERENCE)]} {
    exit 0
}

set reference [read_net_rows $::env(REFERENCE)]
if {![dict exists $reference line_clk]} {
    puts "Check: FAIL the ECO's table $::env(REFERENCE) has no line_clk"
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

# Layers of a net's wire and special shapes
proc shape_layers {row} {
    set layers {}
    foreach shape [concat [lindex $row 2] [lindex $row 3]] {
        dict set layers [lindex $shape 0] 1
    }
    return [dict keys $layers]
}

# Each changed net with its pin changes, the kind and layers of either
# version counting
set changed [changed_nets $reference $rows]
set report [open $::env(REPORT) w]
puts $report "Nets changed from the ECO in $::env(CHECK_DB)"
set shown 0
foreach name $changed {
    set row [expr {[dict exists $rows $name] ? [dict get $rows $name] : {}}]
    set base [expr {[dict exists $reference $name] ? [dict get $reference $name] : {}}]
    set kinds [lsort -unique [list [lindex $row 0] [lindex $base 0]]]
    set kind [expr {"supply" in $kinds ? "supply" : "clock" in $kinds ? "clock" : "signal"}]
    if {![llength $base]} {
        set what "new, [count_of [llength [lindex $row 1]] pin] ([join [lrange [lindex $row 1] 0 4]])"
    } elseif {![llength $row]} {
        set what "removed, [count_of [llength [lindex $base 1]] pin] in the ECO"
    } else {
        set parts {}
        set pins [pin_changes [list_minus [lindex $base 1] [lindex $row 1]] [list_minus [lindex $row 1] [lindex $base 1]]]
        if {$pins ne ""} {
            lappend parts $pins
        }
        foreach {index word} {2 wire 3 "special wire"} {
            if {[lindex $row $index] ne [lindex $base $index]} {
                lappend parts "$word differs ([count_of [llength [lindex $row $index]] shape], in the ECO [llength [lindex $base $index]])"
            }
        }
        set what [join $parts {; }]
    }
    set line "$kind net $name: $what"
    puts $report $line
    if {[incr shown] <= 50} {
        puts "Check: $line"
    }
    if {$kind ne "signal"} {
        fail "$kind net $name changed"
    }
    set layers [concat [shape_layers $row] [shape_layers $base]]
    set high {}
    foreach layer {via4 met5} {
        if {$layer in $layers} {
            lappend high $layer
        }
    }
    if {[llength $high]} {
        fail "changed net $name has shapes on [join $high {, }]"
    }
}
close $report
if {$shown > 50} {
    puts "Check: and [expr {$shown - 50}] more in $::env(REPORT)"
}

set limit $::env(NETS_LIMIT)
if {[llength $changed] > $limit} {
    fail "[llength $changed] nets changed, over the limit of $limit"
}
if {$failures} {
    puts "Check: FAIL [count_of $failures finding] among the [count_of [llength $changed] net] changed from the ECO"
    exit 1
}
puts "Check: [count_of [llength $changed] net] changed (limit $limit), none a clock or supply net or on met5 or via4"
