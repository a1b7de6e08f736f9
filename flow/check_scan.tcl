# Holds the scan chains of a placed DEF of semeru_jtg to their targets

source [file join [file dirname [info script]] semeru_jtg setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set chain_target 16
set longest_chain 700
set scan_enable_fanout 64
set failures 0
proc fail {message} {
    global failures
    puts "Check: FAIL $message"
    incr failures
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the count of inversions on the way
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend ports [$bterm getName] $inversions
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater_kind [$inst getMaster]]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend inputs $inst $inversions
            } elseif {$kind eq "buffer"} {
                lappend nets [[$inst findITerm X] getNet] $inversions
            } elseif {$kind eq "inverter"} {
                lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            }
        }
    }
    return [list $inputs $ports]
}

# Scan flops, and the first stages of synchronizers with their next stages
set scan_flops {}
set stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
        if {[regexp {^(.*)\.stage_q\\?\[\d+\\?\]} [$inst getName] -> synchronizer]} {
            dict lappend stages $synchronizer $inst
        }
    }
}
set next_stage {}
dict for {synchronizer members} $stages {
    set by_output {}
    foreach inst $members {
        dict set by_output [[$inst findITerm Q] getNet] $inst
    }
    foreach inst $members {
        set input [[$inst findITerm D] getNet]
        if {[dict exists $by_output $input]} {
            dict set next_stage [dict get $by_output $input] $inst
        }
    }
}

# The design synchronizes both FIFOs' pointers and flags and both resets.
if {[dict size $next_stage] == 0} {
    fail "no synchronizer stages found among the scan flops"
}

# Chains from each scan input
set chains 0
for {set index 0} {$index < $chain_target} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or open"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last NULL
    while {1} {
        lassign [scan_loads $net] inputs ports
        set from [expr {$last eq "NULL" ? "scan_in\[$index\]" : [$last getName]}]
        if {[llength $inputs] == 0} {
            break
        }
        if {[llength $inputs] > 2 || [llength $ports]} {
            fail "chain $index branches after $from"
            break
        }
        lassign $inputs inst inversions
        if {$inversions % 2} {
            fail "chain $index inverts between $from and [$inst getName]"
        }
        if {[dict get $scan_flops $inst]} {
            fail "chain $index passes [$inst getName] again"
            break
        }
        dict set scan_flops $inst 1
        if {$last ne "NULL" && [dict exists $next_stage $last] && [dict get $next_stage $last] ne $inst} {
            fail "chain $index leaves synchronizer stage [$last getName] for another flop"
        }
        lassign [clock_root [$inst findITerm CLK]] root inversions
        if {$inversions % 2} {
            set root "$root falling"
        }
        if {$root ni $clocks} {
            lappend clocks $root
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[lindex $ports 0] ne "scan_out\[$index\]" || [llength $ports] != 2} {
        set ends [expr {[llength $ports] ? [join [dict keys $ports]] : "no scan output"}]
        fail "chain $index from scan_in\[$index\] ends at $ends, not scan_out\[$index\]"
    } elseif {[lindex $ports 1] % 2} {
        fail "chain $index inverts on its way to scan_out\[$index\]"
    }
    if {$length > $longest_chain} {
        fail "chain $index has $length flops, over $longest_chain"
    }
    if {[llength $clocks] > 1} {
        fail "chain $index mixes [join $clocks { and }]"
    }
    if {$last ne "NULL" && [dict exists $next_stage $last]} {
        fail "chain $index ends on synchronizer stage [$last getName]"
    }
    puts "Check: chain $index, $length flops on [join $clocks]"
    incr chains
}

set missed 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr missed
    }
}
if {$missed} {
    fail "$missed scan flops are on no chain"
}

# Buffer tree of scan_en
set loads 0
set inverted 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set kind [repeater_kind [$inst getMaster]]
        if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr loads
            incr inverted [expr {$inversions % 2}]
        } elseif {$kind eq "buffer"} {
            lappend nets [[$inst findITerm X] getNet] $inversions
        } elseif {$kind eq "inverter"} {
            lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
if {$loads != [dict size $scan_flops]} {
    fail "scan_en reaches $loads of [dict size $scan_flops] scan flops through buffers and inverters"
}
if {$inverted} {
    fail "scan_en reaches $inverted scan flops inverted"
}
if {$widest > $scan_enable_fanout} {
    fail "a net of the scan_en tree drives $widest pins, over $scan_enable_fanout"
}

if {$failures} {
    puts "Check: $failures scan faults in $::env(CHECK_DEF)"
    exit 1
}
puts "Check: $chains scan chains meet their targets in $::env(CHECK_DEF)"
