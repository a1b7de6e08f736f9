# Holds the clock networks of a semeru_jtg database (CHECK_DB) to those of
# the base revision: cells, masters, places, the net on every pin, and the
# sinks of every clock net. Writes the database's own table to TABLE and
# compares it with REFERENCE, the base's table, if given.

source [file join [file dirname [info script]] .. lib clock_nets.tcl]
source [file join [file dirname [info script]] clock_networks.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Table rows, one for each clock cell and clock net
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
    dict set rows [list cell $name] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                    [$inst getPlacementStatus] $pins]
}
dict for {name net} $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set rows [list net $name] [lsort $sinks]
}

# Clock masters anywhere in the design, so that a new clock cell off the
# networks shows too. Repair may size data-path cells of these masters to
# others, so only a count above the base's fails.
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
set sink_count 0
dict for {name net} $nets {
    incr sink_count [llength [dict get $rows [list net $name]]]
}
puts "Check: [dict size $cells] clock cells and [dict size $nets] clock nets with $sink_count pins in $::env(CHECK_DB)"
if {![info exists ::env(REFERENCE)]} {
    exit 0
}

# Comparison with the base
set reference {}
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
    lassign $line kind name value
    dict set reference [list $kind $name] $value
}
close $file
if {![dict size $reference]} {
    puts "Check: FAIL the base's table $::env(REFERENCE) is empty"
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
dict for {key value} $reference {
    lassign $key kind name
    if {$kind eq "master"} {
        if {[dict exists $rows $key] && [dict get $rows $key] > $value} {
            fail "[dict get $rows $key] cells of $name, in the base $value"
        }
    } elseif {![dict exists $rows $key]} {
        fail "$kind $name of the base is missing"
    } elseif {[dict get $rows $key] ne $value} {
        set now [dict get $rows $key]
        switch -- $kind {
            cell { fail "clock cell $name is {$now}, in the base {$value}" }
            net {
                set gone {}
                foreach pin $value {
                    if {$pin ni $now} {
                        lappend gone $pin
                    }
                }
                set new {}
                foreach pin $now {
                    if {$pin ni $value} {
                        lappend new $pin
                    }
                }
                fail "clock net $name lost [llength $gone] pins ([join [lrange $gone 0 4]]) and gained [llength $new] ([join [lrange $new 0 4]])"
            }
        }
    }
}
dict for {key value} $rows {
    if {![dict exists $reference $key]} {
        lassign $key kind name
        fail "$kind $name is new"
    }
}
if {$failures} {
    puts "Check: FAIL $failures differences from the base's clock networks"
    exit 1
}
puts "Check: clock networks equal those of the base"
