# Clock networks of a database (CHECK_DB), wiring included, into TABLE and
# against the ECO revision's table (REFERENCE)

source [file join [file dirname [info script]] .. lib clock_nets.tcl]
source [file join [file dirname [info script]] .. eco clock_networks.tcl]
source [file join [file dirname [info script]] tables.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock cells, pins and wires
lassign [clock_networks $block {line_clk ctrl_clk}] cells nets
if {![dict size $cells]} {
    puts "Check: FAIL no clock cells below line_clk and ctrl_clk in $::env(CHECK_DB)"
    exit 1
}
set rows {}
dict for {name inst} $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set rows [list cell $name] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set shape_count 0
set pin_count 0
dict for {name net} $nets {
    set pins [net_pins $net]
    set shapes [wire_shapes $net]
    dict set rows [list net $name] $pins
    dict set rows [list wire $name] $shapes
    incr pin_count [llength $pins]
    incr shape_count [llength $shapes]
    set special [special_shapes $net]
    if {[llength $special]} {
        dict set rows [list special $name] $special
    }
}

# Clock masters anywhere in the design, so that a new clock cell off the
# networks shows too
set clock_kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clk* $master] || [is_clock_gate [$inst getMaster]]} {
        dict incr clock_kinds $master
    }
}
dict for {master count} $clock_kinds {
    dict set rows [list master $master] $count
}

set table [open $::env(TABLE) w]
foreach key [lsort [dict keys $rows]] {
    puts $table [list {*}$key [dict get $rows $key]]
}
close $table
puts "Check: [dict size $cells] clock cells and [dict size $nets] clock nets with $pin_count pins and\
      $shape_count wire shapes in $::env(CHECK_DB)"
if {!$shape_count} {
    puts "Check: FAIL the clock nets of $::env(CHECK_DB) have no wires"
    exit 1
}
if {![info exists ::env(REFERENCE)]} {
    exit 0
}

# Comparison with the ECO
set reference {}
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
    lassign $line kind name value
    dict set reference [list $kind $name] $value
}
close $file
if {![dict exists $reference [list net line_clk]]} {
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
proc shape_changes {name gone new} {
    global dbu
    set parts {}
    foreach {word shapes} [list gone $gone new $new] {
        set part "[count_of [llength $shapes] shape] $word"
        if {[llength $shapes]} {
            append part " ([shape_text [lindex $shapes 0] $dbu][expr {[llength $shapes] > 1 ? ", ..." : ""}])"
        }
        lappend parts $part
    }
    return "clock net $name wiring differs from the ECO's: [join $parts {, }]"
}
dict for {key value} $reference {
    lassign $key kind name
    if {$kind eq "master"} {
        if {[dict exists $rows $key] && [dict get $rows $key] > $value} {
            fail "[dict get $rows $key] cells of $name, in the ECO $value"
        }
    } elseif {![dict exists $rows $key]} {
        switch -- $kind {
            cell { fail "clock cell $name of the ECO is missing" }
            net { fail "clock net $name of the ECO is missing" }
            wire {}
            special { fail [shape_changes $name $value {}] }
        }
    } elseif {[dict get $rows $key] ne $value} {
        set now [dict get $rows $key]
        switch -- $kind {
            cell { fail "clock cell $name is {$now}, in the ECO {$value}" }
            net {
                set gone [list_minus $value $now]
                set new [list_minus $now $value]
                fail "clock net $name [pin_changes $gone $new]"
            }
            wire - special { fail [shape_changes $name [list_minus $value $now] [list_minus $now $value]] }
        }
    }
}
dict for {key value} $rows {
    if {![dict exists $reference $key]} {
        lassign $key kind name
        switch -- $kind {
            cell { fail "clock cell $name is new" }
            net { fail "clock net $name is new" }
            wire {}
            special { fail [shape_changes $name {} $value] }
            master { fail "$value cells of $name, in the ECO none" }
        }
    }
}
if {$failures} {
    puts "Check: FAIL [count_of $failures difference] from the ECO's clock networks"
    exit 1
}
puts "Check: clock networks and their wiring equal those of the ECO"
