# Clock trees of a semeru_jtg layout (CLOCK_DB) at one corner (CORNER) in one mode (MODE)

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
set stage $::env(CLOCK_STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set insertion_limit $::env(INSERTION_LIMIT)
set insertion_aim $::env(INSERTION_AIM)
set skew_limit $::env(SKEW_LIMIT)
set failures 0
proc fail {message} {
    global failures
    puts "Check: FAIL $message"
    incr failures
}

# Layout, corner and mode
lassign [dict get $view_corners $corner] rc cell_lib
read_db $::env(CLOCK_DB)
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
read_constraints $mode
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef -corner $corner $::env(SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
set block [ord::get_db_block]

# Clock slew limits
# The SDC files are read as text, since a limit on the clock paths alone
# can't be queried back from the timer. A value that is not a plain number
# fails the check rather than being skipped.
set slew_limits {}
foreach file [glob [file join [file dirname $sdc_file($mode)] *.sdc]] {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
            continue
        }
        set value {}
        foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {![string match -* $word]} {
                set value $word
                break
            }
        }
        if {![string is double -strict $value]} {
            fail "[file tail $file]: cannot read the clock slew limit of \"$line\""
            continue
        }
        set clocks {line_clk ctrl_clk}
        if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
            set clocks [string trim $names]
        }
        foreach clock $clocks {
            if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
                dict set slew_limits $clock $value
            }
        }
    }
}

# Tree of a clock port
# Sinks are the clock pins of registers and macros, behind buffers,
# inverters and gates. Every pin on the way counts for the slew.
proc clock_tree {port} {
    global block
    set nets [list [[$block findBTerm $port] getNet]]
    set sinks {}
    set pins {}
    set others {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            lappend pins $iterm
        }
        foreach iterm [clock_sinks $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set kind [repeater_kind $master]
            if {$kind ne ""} {
                set output [[$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] getNet]
            } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {clk0 clk1}} {
                lappend sinks $iterm
                continue
            } else {
                lappend others $iterm
                continue
            }
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return [list $sinks $pins $others]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names in messages lose the escapes that the database keeps.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Measurement of each clock
set table [open $::env(TABLE) a]
foreach clock {line_clk ctrl_clk} {
    lassign [clock_tree $clock] sinks pins others
    set late {}
    set early {}
    set unreached 0
    foreach iterm $sinks {
        set pin [get_pins [pin_name $iterm]]
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        if {![string is double -strict $latest] || ![string is double -strict $earliest]
            || abs($latest) > 1e6 || abs($earliest) > 1e6} {
            incr unreached
            continue
        }
        lappend late [list $latest [plain [pin_name $iterm]]]
        lappend early [list $earliest [plain [pin_name $iterm]]]
    }
    set prefix "$stage $corner $mode $clock"
    if {[llength $late] == 0} {
        fail "$prefix: no sink has a clock arrival"
        continue
    }
    if {$unreached} {
        fail "$prefix: $unreached of [llength $sinks] sinks have no clock arrival"
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    lassign [lindex $late end] latest latest_pin
    lassign [lindex $late 0] late_first
    lassign [lindex $early 0] earliest earliest_pin
    lassign [lindex $early end] early_last
    set late_skew [expr {$latest - $late_first}]
    set early_skew [expr {$early_last - $earliest}]
    set skew [expr {max($late_skew, $early_skew)}]

    # Slew on every pin of the tree
    set worst_slew 0.0
    set worst_slew_pin {}
    foreach iterm $pins {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [plain [pin_name $iterm]]
        }
    }
    set slew_limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : "none"}]

    set verdict pass
    if {$clock eq "line_clk" && $latest > $insertion_limit} {
        fail [format "%s: insertion delay %.3f ns at %s is over %.2f ns" $prefix $latest $latest_pin $insertion_limit]
        set verdict FAIL
    }
    if {$skew > $skew_limit} {
        fail [format "%s: skew %.3f ns (late %.3f, early %.3f) is over %.2f ns, from %s to %s" $prefix $skew \
                  $late_skew $early_skew $skew_limit $earliest_pin $latest_pin]
        set verdict FAIL
    }
    if {$slew_limit ne "none" && $worst_slew > $slew_limit} {
        fail [format "%s: slew %.3f ns at %s is over the clock path limit %.3f ns" $prefix $worst_slew \
                  $worst_slew_pin $slew_limit]
        set verdict FAIL
    }
    # The aim holds for line_clk alone.
    set against_aim -
    set aim_note ""
    if {$clock eq "line_clk"} {
        set against_aim [format %+.3f [expr {$latest - $insertion_aim}]]
        set aim_note [format " (%s ns against the %.2f ns aim)" $against_aim $insertion_aim]
    }
    puts [format "Check: %s, %s: %d sinks, insertion %.3f to %.3f ns%s, skew %.3f ns, slew up to %.3f ns" \
              $prefix $parasitics [llength $sinks] $earliest $latest $aim_note $skew $worst_slew]
    if {[llength $others]} {
        puts "Check: $prefix: [llength $others] other loads on the tree, such as [plain [pin_name [lindex $others 0]]]"
    }
    puts $table [format "%-10s %-9s %-13s %-5s %-8s %5d %8.3f %8.3f %7s %7.3f %7.3f %7.3f %10s  %s" \
                     $stage $parasitics $corner $mode $clock [llength $sinks] $earliest $latest \
                     $against_aim $late_skew $early_skew $worst_slew $slew_limit $verdict]
}
close $table

if {$failures} {
    exit 1
}
