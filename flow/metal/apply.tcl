# Metal fix: the mapped gates of the change built from free spares near
# their pins, on the ECO revision's final database. No cell is added,
# moved or resized; only connections change.

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Gates of the change, one a line: kind, then pin and net pairs
set gates {}
foreach line [split [string trim [read [open $::env(MAPPED)]]] "\n"] {
    lappend gates [dict create kind [lindex $line 0] pins [lrange $line 1 end]]
}

# Spare cells by kind, and which are free
# A spare is free while every input sits on a tie cell's net.
set pin_names {
    inv   {A A Y Y}
    buf   {A A Y X}
    nand2 {A A B B Y Y}
    nor2  {A A B B Y Y}
    and2  {A A B B Y X}
    or2   {A A B B Y X}
    xor2  {A A B B Y X}
    xnor2 {A A B B Y Y}
    mux2  {A A0 B A1 S S Y X}
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_master} {
            return 1
        }
    }
    return 0
}

# Spares whose pins the router found shut in on an earlier attempt
set excluded {}
if {[info exists ::env(EXCLUDED)] && [file exists $::env(EXCLUDED)]} {
    set excluded [split [string trim [read [open $::env(EXCLUDED)]]]]
}

set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region group kind index]} {
        continue
    }
    incr spare_count
    if {![dict exists $pin_names $kind] || [$inst getName] in $excluded} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied $iterm]} {
            set used 1
        }
    }
    if {!$used} {
        set box [$inst getBBox]
        dict lappend free $kind [list $inst [$box xCenter] [$box yCenter]]
    }
}
puts "Fix: $spare_count spare cells, free by kind: [lsort [dict keys $free]]"
if {$spare_count == 0 && ![info exists ::env(DRY_RUN)]} {
    puts "Fix: FAIL the database has no spare cells"
    exit 1
}

# Places of the fixed ends: drivers of old nets and the registers
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}

set fixed {}
foreach gate $gates {
    dict for {pin net} [dict get $gate pins] {
        if {[dict exists $fixed $net]} {
            continue
        }
        if {[string match old:* $net]} {
            set old [$block findNet [string range $net 4 end]]
            if {$old eq "NULL"} {
                puts "Fix: FAIL net [string range $net 4 end] is not in the database"
                exit 1
            }
            dict set fixed $net [net_place $old]
        } elseif {[string match reg:* $net]} {
            set register [$block findInst [string range $net 4 end]]
            if {$register eq "NULL"} {
                puts "Fix: FAIL register [string range $net 4 end] is not in the database"
                exit 1
            }
            set box [$register getBBox]
            dict set fixed $net [list [$box xCenter] [$box yCenter]]
        }
    }
}

# Each gate's place is a weighted mean of the places of its nets' other
# ends, found by repeated averaging from the fixed ends. The old nets'
# drivers are small cells that the fix can't size, so their ends weigh
# eight times a new net's and the new wire on them stays short; the spares
# drive the longer new nets.
set fixed_weight 8
set place {}
for {set round 0} {$round < 30} {incr round} {
    set net_places {}
    dict for {net point} $fixed {
        dict set net_places $net [lrepeat $fixed_weight {*}$point]
    }
    set index 0
    foreach gate $gates {
        if {[dict exists $place $index]} {
            dict for {pin net} [dict get $gate pins] {
                if {![dict exists $fixed $net]} {
                    dict lappend net_places $net {*}[dict get $place $index]
                }
            }
        }
        incr index
    }
    set index 0
    foreach gate $gates {
        set xs 0.0
        set ys 0.0
        set count 0
        dict for {pin net} [dict get $gate pins] {
            if {[dict exists $net_places $net]} {
                foreach {x y} [dict get $net_places $net] {
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set place $index [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
        }
        incr index
    }
}

# Dry run on a database without spares: each gate's kind and the unit of
# the nearest cell to its place
if {[info exists ::env(DRY_RUN)]} {
    set units {u_reg_bank regbank u_cfg_port regbank u_overlay overlay u_frame_seq frameseq
        u_marker_out marker u_edge_placer edgeplacer}
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach {prefix unit} $units {
            if {[string match $prefix.* $name]} {
                set box [$inst getBBox]
                lappend cells [list [$box xCenter] [$box yCenter] $unit]
                break
            }
        }
    }
    set out [open $::env(DRY_RUN) w]
    set index 0
    foreach gate $gates {
        lassign [dict get $place $index] x y
        set best {}
        set best_distance {}
        foreach cell $cells {
            lassign $cell cx cy unit
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $unit
                set best_distance $distance
            }
        }
        puts $out [format "%-6s %-10s %9.2f %9.2f" [dict get $gate kind] $best \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
    close $out
    exit 0
}

# Nearest free spare of each gate's kind, the gates with the farthest
# choice first
proc nearest {kind x y} {
    global free
    set best {}
    set best_distance {}
    set position 0
    foreach candidate [dict get $free $kind] {
        lassign $candidate inst sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return [list $best $best_distance]
}

set chosen {}
set pending [lsort -integer [dict keys $place]]
if {[llength $pending] != [llength $gates]} {
    puts "Fix: FAIL [expr {[llength $gates] - [llength $pending]}] gates have no place"
    exit 1
}
while {[llength $pending] > 0} {
    set worst {}
    set worst_distance -1
    foreach index $pending {
        set kind [dict get [lindex $gates $index] kind]
        if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
            puts "Fix: FAIL no free spare $kind is left"
            exit 1
        }
        lassign [dict get $place $index] x y
        lassign [nearest $kind $x $y] position distance
        if {$distance > $worst_distance} {
            set worst $index
            set worst_distance $distance
        }
    }
    set kind [dict get [lindex $gates $worst] kind]
    lassign [dict get $place $worst] x y
    lassign [nearest $kind $x $y] position distance
    dict set chosen $worst [lindex [dict get $free $kind] $position 0]
    dict set free $kind [lreplace [dict get $free $kind] $position $position]
    set pending [lsearch -all -inline -integer -not $pending $worst]
}

# Improvement by moves and swaps
# The greedy choice scatters a chain of gates over several groups. Each
# gate may move to a free spare of its kind, or swap with another gate of
# its kind, where that shortens the nets' bounding boxes; nets of old
# drivers count eight times, as in the places above.
proc spare_place {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
set net_pins {}
set index 0
foreach gate $gates {
    dict for {pin net} [dict get $gate pins] {
        dict lappend net_pins $net $index
    }
    incr index
}
proc net_cost {net} {
    global net_pins fixed chosen fixed_weight
    set xs {}
    set ys {}
    if {[dict exists $fixed $net]} {
        lassign [dict get $fixed $net] x y
        lappend xs $x
        lappend ys $y
    }
    foreach index [dict get $net_pins $net] {
        lassign [spare_place [dict get $chosen $index]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[string match old:* $net] ? $fixed_weight * $length : $length}]
}
proc gate_cost {indexes} {
    global gates
    set nets {}
    foreach index $indexes {
        foreach net [dict values [dict get [lindex $gates $index] pins]] {
            dict set nets $net 1
        }
    }
    set cost 0
    foreach net [dict keys $nets] {
        set cost [expr {$cost + [net_cost $net]}]
    }
    return $cost
}
for {set pass 0} {$pass < 6} {incr pass} {
    set moves 0
    set index 0
    foreach gate $gates {
        set kind [dict get $gate kind]
        set current [dict get $chosen $index]
        set own [gate_cost [list $index]]
        set best_gain 0
        set best {}
        lassign [dict get $place $index] x y
        set candidates [lsort -integer -index 1 [lmap spare [dict get $free $kind] {
            lassign $spare inst sx sy
            list $inst [expr {abs($sx - $x) + abs($sy - $y)}]
        }]]
        foreach candidate [lrange $candidates 0 11] {
            dict set chosen $index [lindex $candidate 0]
            set gain [expr {$own - [gate_cost [list $index]]}]
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list move [lindex $candidate 0]]
            }
        }
        dict set chosen $index $current
        set other_index 0
        foreach other $gates {
            if {$other_index != $index && [dict get $other kind] eq $kind} {
                set before [gate_cost [list $index $other_index]]
                set other_inst [dict get $chosen $other_index]
                dict set chosen $index $other_inst
                dict set chosen $other_index $current
                set gain [expr {$before - [gate_cost [list $index $other_index]]}]
                dict set chosen $index $current
                dict set chosen $other_index $other_inst
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best [list swap $other_index]
                }
            }
            incr other_index
        }
        if {[lindex $best 0] eq "move"} {
            set position [lsearch -index 0 [dict get $free $kind] [lindex $best 1]]
            dict set free $kind [lreplace [dict get $free $kind] $position $position \
                [list $current {*}[spare_place $current]]]
            dict set chosen $index [lindex $best 1]
            incr moves
        } elseif {[lindex $best 0] eq "swap"} {
            set other_index [lindex $best 1]
            dict set chosen $index [dict get $chosen $other_index]
            dict set chosen $other_index $current
            incr moves
        }
        incr index
    }
    puts "Fix: pass $pass of the improvement, $moves moves and swaps"
    if {$moves == 0} {
        break
    }
}

# Connections
set changed {}
set created {}
proc fix_net {name} {
    global block changed created
    if {[string match old:* $name]} {
        set net [$block findNet [string range $name 4 end]]
    } elseif {[dict exists $created $name]} {
        set net [dict get $created $name]
    } else {
        set net_name metal_fix_[regsub -all {[^A-Za-z0-9_]} [string range $name 4 end] _]
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict set created $name $net
    }
    dict set changed [$net getName] 1
    return $net
}

set tapped {}
set report [open $::env(USED_REPORT) w]
set index 0
foreach gate $gates {
    set inst [dict get $chosen $index]
    set kind [dict get $gate kind]
    $inst setDoNotTouch 0
    set names [dict get $pin_names $kind]
    dict for {pin net_name} [dict get $gate pins] {
        set iterm [$inst findITerm [dict get $names $pin]]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
        }
        if {[string match reg:* $net_name]} {
            set register [$block findInst [string range $net_name 4 end]]
            set data [$register findITerm D]
            dict set changed [[$data getNet] getName] 1
            $data disconnect
            set net [fix_net $net_name]
            $data connect $net
        } else {
            set net [fix_net $net_name]
            if {[string match old:* $net_name]} {
                dict lappend tapped [$net getName] $iterm
            }
        }
        $iterm connect $net
    }
    set box [$inst getBBox]
    lassign [dict get $place $index] x y
    puts $report [format "%s %s %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]]
    incr index
}

# Drive of long nets
# Old nets driven by a cell of drive 0 or 1 whose new sinks lie over 40 um
# away take a spare buffer, or two spare inverters, within 100 um of the
# driver. The driver then sees a short stub, and a spare drives the long
# new wire. New nets whose sinks lie over 150 um from a spare NAND2 or NOR2
# driver take a spare buffer within 80 um too, since those gates' limits
# (86 fF for a NOR2 at ss) fall short of a few hundred um of wire. An AND2
# or OR2 with its inputs joined serves as a buffer where no buffer is free.
set isolated 0
proc isolate {net sinks x y near} {
    global free block changed isolated report dbu
    set stages {}
    foreach kind {buf and2 or2} {
        if {[llength $stages] == 0 && [dict exists $free $kind] && [llength [dict get $free $kind]] > 0} {
            lassign [nearest $kind $x $y] position distance
            if {$distance <= $near} {
                lappend stages [lindex [dict get $free $kind] $position 0]
                dict set free $kind [lreplace [dict get $free $kind] $position $position]
            }
        }
    }
    if {[llength $stages] == 0 && [dict exists $free inv] && [llength [dict get $free inv]] > 1} {
        lassign [nearest inv $x $y] position distance
        if {$distance <= $near} {
            foreach step {0 1} {
                lassign [nearest inv $x $y] position distance
                lappend stages [lindex [dict get $free inv] $position 0]
                dict set free inv [lreplace [dict get $free inv] $position $position]
            }
        }
    }
    if {[llength $stages] == 0} {
        return 0
    }
    set input $net
    set step 0
    foreach stage $stages {
        $stage setDoNotTouch 0
        set stage_out [$stage findITerm [expr {[string match *inv* [[$stage getMaster] getName]] ? "Y" : "X"}]]
        foreach stage_in [$stage getITerms] {
            if {![$stage_in isInputSignal]} {
                continue
            }
            set tie [$stage_in getNet]
            dict set changed [$tie getName] 1
            $tie setDoNotTouch 0
            $stage_in disconnect
            $stage_in connect $input
        }
        set input [odb::dbNet_create $block metal_fix_drive_${isolated}_$step]
        $input setSigType SIGNAL
        dict set changed [$input getName] 1
        $stage_out connect $input
        set stage_box [$stage getBBox]
        puts $report [format "%s %s %.2f %.2f %.2f" [$stage getName] [[$stage getMaster] getName] \
            [expr {double([$stage_box xMin]) / $dbu}] [expr {double([$stage_box yMin]) / $dbu}] \
            [expr {double(abs([$stage_box xCenter] - $x) + abs([$stage_box yCenter] - $y)) / $dbu}]]
        incr step
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $input
    }
    incr isolated
    return 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc farthest {sinks x y} {
    set far 0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        set far [expr {max($far, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
    }
    return $far
}

set near [expr {round(100.0 * $dbu)}]
dict for {name sinks} $tapped {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {_[01]$} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set box [[$driver getInst] getBBox]
    set far [farthest $sinks [$box xCenter] [$box yCenter]]
    if {$far > round(40.0 * $dbu) && ![isolate $net $sinks [$box xCenter] [$box yCenter] $near]} {
        puts "Fix: no free buffer within 100 um of the driver of $name, whose new sinks lie [expr {$far / $dbu}] um away"
    }
}
dict for {name net} $created {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {nand2|nor2} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
    set box [[$driver getInst] getBBox]
    set far [farthest $sinks [$box xCenter] [$box yCenter]]
    if {$far > round(150.0 * $dbu) && ![isolate $net $sinks [$box xCenter] [$box yCenter] [expr {round(80.0 * $dbu)}]]} {
        puts "Fix: no free buffer within 80 um of the driver of [$net getName], whose sinks lie [expr {$far / $dbu}] um away"
    }
}
puts "Fix: $isolated nets take a spare buffer beside their driver"
close $report

set out [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out
puts "Fix: [llength $gates] spares for the logic, [dict size $created] nets made, [dict size $changed] nets to route"

write_db $::env(PATCHED_DB)
write_def $::env(PATCHED_DEF)
