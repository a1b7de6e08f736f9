# Scan chains of semeru_jtg, stitched by location after global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_2_spares

set block [ord::get_db_block]
set longest_chain 700

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by the clock at their root
# A gated clock counts as the clock ahead of its gate. No chain may take
# flops of both edges, and the design has none on the falling edge.
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inversions
    if {$root eq ""} {
        error "no clock port reaches [$inst getName]"
    }
    if {$inversions % 2} {
        error "[$inst getName] is clocked on the falling edge of $root"
    }
    dict lappend domains $root $inst
    incr flop_count
}

# Synchronizer lanes
# The stages of each synchronizer bit stay together and in order, so that a
# stage's output reaches only the next stage in shift too, and no chain ends
# on a first stage.
set lane_of {}
foreach {root flops} $domains {
    set stages {}
    foreach inst $flops {
        if {[regexp {^(.*)\.stage_q\\?\[\d+\\?\]} [$inst getName] -> synchronizer]} {
            dict lappend stages $synchronizer $inst
        }
    }
    dict for {synchronizer members} $stages {
        set by_output {}
        foreach inst $members {
            dict set by_output [[$inst findITerm Q] getNet] $inst
        }
        set following {}
        set heads {}
        foreach inst $members {
            set input [[$inst findITerm D] getNet]
            if {[dict exists $by_output $input]} {
                dict set following [dict get $by_output $input] $inst
            } else {
                lappend heads $inst
            }
        }
        foreach head $heads {
            set lane [list $head]
            while {[dict exists $following [lindex $lane end]]} {
                lappend lane [dict get $following [lindex $lane end]]
            }
            dict set lane_of $head $lane
            foreach inst [lrange $lane 1 end] {
                dict set lane_of $inst {}
            }
        }
    }
}

# Chains for each clock, in proportion to its flops
set chain_total 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_total
    }
}
set chain_count {}
set allotted 0
foreach {root flops} $domains {
    set least [expr {int(ceil(double([llength $flops]) / $longest_chain))}]
    set share [expr {max($least, round(double($chain_total) * [llength $flops] / $flop_count))}]
    dict set chain_count $root $share
    incr allotted $share
}
while {$allotted != $chain_total} {
    set pick {}
    foreach {root flops} $domains {
        set count [dict get $chain_count $root]
        set load [expr {double([llength $flops]) / $count}]
        if {$allotted > $chain_total} {
            if {$count > 1 && double([llength $flops]) / ($count - 1) <= $longest_chain
                && ($pick eq "" || $load < [lindex $pick 1])} {
                set pick [list $root $load]
            }
        } elseif {$pick eq "" || $load > [lindex $pick 1]} {
            set pick [list $root $load]
        }
    }
    if {$pick eq ""} {
        error "$flop_count flops need more than $chain_total chains of $longest_chain"
    }
    set step [expr {$allotted > $chain_total ? -1 : 1}]
    dict incr chain_count [lindex $pick 0] $step
    incr allotted $step
}

# Order by location
# Each chain takes a horizontal stripe of its clock's flops, equal in count,
# and runs east and back west through it in an even number of passes, so
# that both its ends lie at the west edge with the scan pins.
proc serpentine {items passes} {
    set by_y [lsort -integer -index 1 $items]
    set order {}
    set size [llength $by_y]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set first [expr {$pass * $size / $passes}]
        set last [expr {($pass + 1) * $size / $passes - 1}]
        set band [lsort -integer -index 0 [lrange $by_y $first $last]]
        if {$pass % 2} {
            set band [lreverse $band]
        }
        lappend order {*}$band
    }
    return $order
}

set chains {}
foreach {root flops} $domains {
    set items {}
    foreach inst $flops {
        if {[dict exists $lane_of $inst]} {
            set lane [dict get $lane_of $inst]
            if {$lane eq ""} {
                continue
            }
        } else {
            set lane [list $inst]
        }
        lappend items [concat [centre [lindex $lane 0]] [list $lane]]
    }
    set items [lsort -integer -index 1 $items]
    set count [dict get $chain_count $root]
    set size [llength $flops]
    set stripe {}
    set stripe_flops 0
    set taken 0
    set index 0
    foreach item $items {
        lappend stripe $item
        incr stripe_flops [llength [lindex $item 2]]
        incr taken [llength [lindex $item 2]]
        if {$taken >= ($index + 1) * $size / $count || $item eq [lindex $items end]} {
            set xs [lmap entry $stripe {lindex $entry 0}]
            set ys [lmap entry $stripe {lindex $entry 1}]
            set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set passes [expr {max(2, 2 * round(sqrt($stripe_flops * $height / (3.0 * $width)) / 2))}]
            set flops_in_order {}
            foreach entry [serpentine $stripe $passes] {
                lappend flops_in_order {*}[lindex $entry 2]
            }
            set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            lappend chains [list [expr {-$size}] $mean_y $root $flops_in_order]
            set stripe {}
            set stripe_flops 0
            incr index
        }
    }
}
if {[llength $chains] != $chain_total} {
    error "[llength $chains] chains for $chain_total scan ports"
}

# Unused drivers of a net that lost its last load
proc prune_drivers {net} {
    if {[llength [$net getBTerms]] || [llength [clock_sinks $net]]} {
        return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        prune_drivers $input
    }
}

# Stitching
# The clock with the most flops takes the first scan ports and the other the
# last, as the constraints expect. Within a clock, chains go to the ports in
# the order of their stripes, south first, as the pins run up the west edge.
set report [open $build/scan_chains.txt w]
puts $report "# chain position clock flop"
set index 0
foreach chain [lsort -integer -index 0 [lsort -real -index 1 $chains]] {
    lassign $chain size mean_y root flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$index $position $root [string map {\\ {}} [$inst getName]]"
        incr position
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        prune_drivers $old
    }
    $scan_out connect $previous
    puts "Scan: chain $index, [llength $flops] flops on $root"
    incr index
}
close $report

save_stage 3_3_scan_chains
