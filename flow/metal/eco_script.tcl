# Metal fix's spare choice and buffering on the ECO revision's final
# database, written as an ECO script of odb commands

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]

read_db $::env(ECO_DB)
read_timing_libraries
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dry_run [info exists ::env(DRY_RUN)]

# Loads at the slow corner, on wiring extracted with the maximum rules
set spef [file rootname $::env(ECO_SCRIPT)].ss.spef
extract_parasitics -ext_model_file $rc_rules(max)
write_spef $spef
read_spef -corner ss_100C_1v60 $spef

# Slow-corner figures: wire capacitance per um, and the load that each
# driver can take within its capacitance and slew limits (fF)
set usable {}
foreach line [split [read [open $::env(REACH_TABLE)]] "\n"] {
    switch -- [lindex $line 0] {
        wire { set wire_ff [lindex $line 1] }
        sink { set sink_ff [lindex $line 1] }
        buffer_input { set buffer_input_ff [lindex $line 1] }
        usable { dict set usable [lindex $line 1] [lindex $line 2] }
    }
}
proc usable_of {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::usable $key]} {
        puts "Fix: FAIL the reach table has no limit for $key"
        exit 1
    }
    return [dict get $::usable $key]
}
proc pin_ff {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {1000.0 * [get_property [get_property $pin liberty_port] capacitance]}]
}
proc load_ff {net} {
    return [expr {1000.0 * [get_property [get_nets [$net getName]] capacitance]}]
}

# The planned load of a net stays under this share of its driver's limit,
# since the new wire is an estimate: a rectilinear tree over the pins,
# lengthened by the detour below.
set load_margin 0.8
set detour 1.2

# Gates of the change, one a line: kind, then pin and net pairs. A net is
# old:NAME (in the database), new:ID (made here), reg:REGISTER (its data
# input) or pin:INSTANCE/PIN (an old gate's input moved to the gate).
set gates {}
foreach line [split [string trim [read [open $::env(MAPPED)]]] "\n"] {
    lappend gates [dict create kind [lindex $line 0] pins [lrange $line 1 end]]
}

# Spare cells by kind, and which are free
# A spare is free while every input sits on a tie cell's net.
set pin_names {
    inv   {A A Y Y}
    buf   {A A Y X}
    buf8  {A A Y X}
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
set group_places {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region group kind index]} {
        continue
    }
    incr spare_count
    set box [$inst getBBox]
    dict lappend group_places ${region}_$group [list [$box xCenter] [$box yCenter]]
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
        dict lappend free $kind [list $inst [$box xCenter] [$box yCenter]]
    }
}
puts "Fix: $spare_count spare cells, free by kind: [lsort [dict keys $free]]"
if {$spare_count == 0} {
    puts "Fix: FAIL the database has no spare cells"
    exit 1
}
proc group_of {inst} {
    regexp {^spare_([a-z]+_[0-9]+)_} [$inst getName] -> group
    return $group
}
proc nearest_group {x y} {
    set best {}
    set best_distance {}
    dict for {group points} $::group_places {
        lassign [lindex $points 0] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return $best
}

# Fixed ends: drivers of old nets, the registers and the moved pins
proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_place [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}
proc moved_pin {name} {
    set inst [$::block findInst [file dirname $name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} {
        puts "Fix: FAIL pin $name is not in the database"
        exit 1
    }
    return [$inst findITerm [file tail $name]]
}

set fixed {}
set existing_load {}
set net_driver {}
set net_sinks {}
set index 0
foreach gate $gates {
    dict for {pin net} [dict get $gate pins] {
        if {$pin eq "Y"} {
            dict set net_driver $net $index
        } else {
            dict lappend net_sinks $net $index
        }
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
            dict set existing_load $net [load_ff $old]
        } elseif {[string match reg:* $net]} {
            set register [$block findInst [string range $net 4 end]]
            if {$register eq "NULL"} {
                puts "Fix: FAIL register [string range $net 4 end] is not in the database"
                exit 1
            }
            dict set fixed $net [inst_place $register]
        } elseif {[string match pin:* $net]} {
            dict set fixed $net [inst_place [[moved_pin [string range $net 4 end]] getInst]]
        }
    }
    incr index
}

# Sides of the change
# A gate whose every source lies far from the registers or pins that it
# feeds belongs to the source side and is built among its sources, so
# that its term is complete before it crosses; the rest sit beside their
# registers. A net that crosses is driven by a spare buffer, and a far old
# net tapped from the register side gets one behind its driver.
set far [expr {round(150.0 * $dbu)}]
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centre {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
                 [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
}
proc output_of {index} {
    dict for {pin net} [dict get [lindex $::gates $index] pins] {
        if {$pin eq "Y"} {
            return $net
        }
    }
}
proc targets_of {index} {
    global targets_memo net_sinks fixed
    if {[info exists targets_memo($index)]} {
        return $targets_memo($index)
    }
    set net [output_of $index]
    set points {}
    if {[dict exists $fixed $net]} {
        lappend points [dict get $fixed $net]
    } elseif {[dict exists $net_sinks $net]} {
        foreach sink [dict get $net_sinks $net] {
            lappend points {*}[targets_of $sink]
        }
    }
    set targets_memo($index) $points
    return $points
}
proc leaves_of {index} {
    global leaves_memo net_driver
    if {[info exists leaves_memo($index)]} {
        return $leaves_memo($index)
    }
    set found {}
    dict for {pin net} [dict get [lindex $::gates $index] pins] {
        if {$pin eq "Y"} {
            continue
        }
        if {[string match old:* $net]} {
            lappend found $net
        } elseif {[dict exists $net_driver $net]} {
            lappend found {*}[leaves_of [dict get $net_driver $net]]
        }
    }
    set leaves_memo($index) [lsort -unique $found]
    return $leaves_memo($index)
}

set side {}
set anchor {}
set index 0
foreach gate $gates {
    set targets [targets_of $index]
    if {[llength $targets] == 0} {
        puts "Fix: FAIL gate $index ([dict get $gate kind]) feeds no register or pin"
        exit 1
    }
    set target [centre $targets]
    set leaves [leaves_of $index]
    set source_side [expr {[llength $leaves] > 0}]
    foreach leaf $leaves {
        if {[distance [dict get $fixed $leaf] $target] <= $far} {
            set source_side 0
        }
    }
    if {$source_side} {
        dict set side $index source
        dict set anchor $index [centre [lmap leaf $leaves {dict get $fixed $leaf}]]
    } else {
        dict set side $index register
        dict set anchor $index $target
    }
    incr index
}

# Whether a gate's pin on a net pulls it: a fixed end or another gate of
# its side, never a far old net from the register side or a register from
# the source side
proc pulls {index net} {
    global fixed side anchor far
    if {![dict exists $fixed $net]} {
        return 1
    }
    if {[string match old:* $net]} {
        return [expr {[dict get $side $index] eq "source" || [distance [dict get $fixed $net] [dict get $anchor $index]] <= $far}]
    }
    return [expr {[dict get $side $index] eq "register"}]
}

# Each gate's place is a weighted mean of its anchor and the ends that
# pull it, found by repeated averaging. The old nets' drivers are small
# cells that the fix can't size, so their ends weigh eight times a gate's
# and the new wire on them stays short.
set fixed_weight 8
set place $anchor
for {set round 0} {$round < 30} {incr round} {
    set moved {}
    set index 0
    foreach gate $gates {
        set points [list [dict get $anchor $index]]
        dict for {pin net} [dict get $gate pins] {
            if {![pulls $index $net]} {
                continue
            }
            if {[dict exists $fixed $net]} {
                lappend points {*}[lrepeat $fixed_weight [dict get $fixed $net]]
            }
            set members {}
            if {[dict exists $net_driver $net]} {
                lappend members [dict get $net_driver $net]
            }
            if {[dict exists $net_sinks $net]} {
                lappend members {*}[dict get $net_sinks $net]
            }
            foreach other $members {
                if {$other != $index && [dict get $side $other] eq [dict get $side $index]} {
                    lappend points [dict get $place $other]
                }
            }
        }
        dict set moved $index [centre $points]
        incr index
    }
    set place $moved
}

# Reach of the taps
# A gate that taps an old net should sit where the net's driver can take
# the new pin and wire at the slow corner, within the room that it keeps
# under the margin, measured from the net's nearest pin. A spare inside
# every such reach is taken before a nearer one outside; where none is
# free, the net gets a buffer behind its driver.
set reaches {}
set index 0
foreach gate $gates {
    dict for {pin net} [dict get $gate pins] {
        if {$pin eq "Y" || ![string match old:* $net]} {
            continue
        }
        set old [$block findNet [string range $net 4 end]]
        set driver {}
        set points {}
        foreach iterm [$old getITerms] {
            lappend points [inst_place [$iterm getInst]]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
        if {![dict exists $usable $key]} {
            continue
        }
        set room [expr {$load_margin * [dict get $usable $key] - [dict get $existing_load $net] - $sink_ff}]
        set radius [expr {round(max(0.0, $room) / ($wire_ff * $detour) * $dbu)}]
        if {$radius < $far} {
            dict lappend reaches $index [list $points $radius]
        }
    }
    incr index
}
proc fits {index x y} {
    global reaches
    if {![dict exists $reaches $index]} {
        return 1
    }
    foreach reach [dict get $reaches $index] {
        lassign $reach points radius
        set inside 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}
proc fits_spare {index inst} {
    return [fits $index {*}[inst_place $inst]]
}

# Nearest free spare of each gate's kind, inside the gate's tap reaches
# where one is, the gates with the farthest choice first, then moves and
# swaps that shorten the sum of the distances from the gates' places
# without leaving a reach
proc nearest {kind x y {index -1}} {
    global free
    set best {}
    set best_distance {}
    set best_fits 0
    set position 0
    foreach candidate [dict get $free $kind] {
        lassign $candidate inst sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        set inside [expr {$index < 0 || [fits $index $sx $sy]}]
        if {$best_distance eq "" || $inside > $best_fits || ($inside == $best_fits && $distance < $best_distance)} {
            set best $position
            set best_distance $distance
            set best_fits $inside
        }
        incr position
    }
    return [list $best $best_distance]
}
proc take {kind position} {
    global free
    set inst [lindex [dict get $free $kind] $position 0]
    dict set free $kind [lreplace [dict get $free $kind] $position $position]
    return $inst
}

set chosen {}
set pending [lsort -integer [dict keys $place]]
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
        lassign [nearest $kind $x $y $index] position distance
        if {$distance > $worst_distance} {
            set worst $index
            set worst_distance $distance
        }
    }
    set kind [dict get [lindex $gates $worst] kind]
    lassign [dict get $place $worst] x y
    lassign [nearest $kind $x $y $worst] position distance
    dict set chosen $worst [take $kind $position]
    set pending [lsearch -all -inline -integer -not $pending $worst]
}

proc gap {index inst} {
    return [distance [inst_place $inst] [dict get $::place $index]]
}
for {set pass 0} {$pass < 6} {incr pass} {
    set moves 0
    set index 0
    foreach gate $gates {
        set kind [dict get $gate kind]
        set current [dict get $chosen $index]
        lassign [dict get $place $index] x y
        lassign [nearest $kind $x $y $index] position distance
        set candidate_fits [expr {$position ne "" && [fits_spare $index [lindex [dict get $free $kind] $position 0]]}]
        set current_fits [fits_spare $index $current]
        if {$position ne "" && ($candidate_fits > $current_fits ||
                                ($candidate_fits == $current_fits && $distance < [gap $index $current]))} {
            set other [take $kind $position]
            dict lappend free $kind [list $current {*}[inst_place $current]]
            dict set chosen $index $other
            incr moves
            set current $other
        }
        set other_index 0
        foreach other $gates {
            if {$other_index != $index && [dict get $other kind] eq $kind} {
                set other_inst [dict get $chosen $other_index]
                set outside_before [expr {2 - [fits_spare $index $current] - [fits_spare $other_index $other_inst]}]
                set outside_after [expr {2 - [fits_spare $index $other_inst] - [fits_spare $other_index $current]}]
                if {$outside_after < $outside_before || ($outside_after == $outside_before &&
                        [gap $index $other_inst] + [gap $other_index $current] <
                        [gap $index $current] + [gap $other_index $other_inst])} {
                    dict set chosen $index $other_inst
                    dict set chosen $other_index $current
                    set current $other_inst
                    incr moves
                }
            }
            incr other_index
        }
        incr index
    }
    puts "Fix: pass $pass of the improvement, $moves moves and swaps"
    if {$moves == 0} {
        break
    }
}

# Changes to the database
# Each is made through these procs, which also write it as the odb command
# that makes it. The script then rebuilds this session's connections on the
# ECO revision's database in the same order, so the nets list their pins
# alike.
set script {}
set script_inst {}
proc script_line {line} {
    lappend ::script $line
}
proc script_comment {text} {
    script_line ""
    script_line "# $text"
    set ::script_inst {}
}
proc script_inst {inst} {
    if {$inst ne $::script_inst} {
        script_line "set inst \[\$block findInst [list [$inst getName]]\]"
        set ::script_inst $inst
    }
}
proc untouch_inst {inst} {
    script_inst $inst
    script_line {$inst setDoNotTouch 0}
    $inst setDoNotTouch 0
}
proc untouch_net {net} {
    script_line "\[\$block findNet [list [$net getName]]\] setDoNotTouch 0"
    $net setDoNotTouch 0
}
proc disconnect_pin {iterm} {
    script_inst [$iterm getInst]
    script_line "\[\$inst findITerm [[$iterm getMTerm] getName]\] disconnect"
    $iterm disconnect
}
proc connect_pin {iterm net} {
    script_inst [$iterm getInst]
    script_line "\[\$inst findITerm [[$iterm getMTerm] getName]\] connect \[\$block findNet [list [$net getName]]\]"
    $iterm connect $net
}
proc create_net {name} {
    script_line "\[odb::dbNet_create \$block [list $name]\] setSigType SIGNAL"
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Connections
set changed {}
set created {}
proc fix_net_name {name} {
    return metal_fix_[regsub -all {[^A-Za-z0-9_]} [string range $name 4 end] _]
}
proc fix_net {name} {
    global block changed created
    if {[string match old:* $name]} {
        set net [$block findNet [string range $name 4 end]]
    } elseif {[dict exists $created $name]} {
        set net [dict get $created $name]
    } else {
        set net [create_net [fix_net_name $name]]
        dict set created $name $net
    }
    dict set changed [$net getName] 1
    return $net
}

set report [open $::env(USED_REPORT) w]
set tally {}
proc used {inst role x y {net {}}} {
    global report dbu tally
    set box [$inst getBBox]
    regexp {^spare_[a-z]+_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
    dict incr tally [list [group_of $inst] $kind $role]
    puts $report [format "%s %s %.2f %.2f %.2f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}] $role [group_of $inst] $net]
}

set tapped {}
set moved_pins 0
set pins_report [open [file join [file dirname $::env(USED_REPORT)] pins_moved.txt] w]
puts $pins_report [format "%-16s %-16s %-28s %s" pin "old net" "new net" "driven by"]
set index 0
foreach gate $gates {
    set inst [dict get $chosen $index]
    set kind [dict get $gate kind]
    script_comment "Gate $index: $kind on the [dict get $side $index] side"
    untouch_inst $inst
    set names [dict get $pin_names $kind]
    dict for {pin net_name} [dict get $gate pins] {
        set iterm [$inst findITerm [dict get $names $pin]]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            untouch_net $old
            disconnect_pin $iterm
        }
        if {[string match reg:* $net_name] || [string match pin:* $net_name]} {
            if {[string match reg:* $net_name]} {
                set target [[$block findInst [string range $net_name 4 end]] findITerm D]
            } else {
                set target [moved_pin [string range $net_name 4 end]]
                puts "Fix: pin [string range $net_name 4 end] moves from [[$target getNet] getName] to [$inst getName]"
                puts $pins_report [format "%-16s %-16s %-28s %s (%s)" [string range $net_name 4 end] \
                    [[$target getNet] getName] [fix_net_name $net_name] [$inst getName] [[$inst getMaster] getName]]
                incr moved_pins
            }
            dict set changed [[$target getNet] getName] 1
            untouch_net [$target getNet]
            disconnect_pin $target
            set net [fix_net $net_name]
            connect_pin $target $net
        } else {
            set net [fix_net $net_name]
            if {[string match old:* $net_name]} {
                dict lappend tapped $net_name $iterm
            }
        }
        connect_pin $iterm $net
    }
    lassign [dict get $place $index] x y
    used $inst [dict get $side $index] $x $y
    incr index
}

# Buffers
# Behind an old driver: when its load at the slow corner with the new pins
# and wire would pass the margin, or when its new sinks lie far from it.
# The driver then sees a stub to the buffer, which drives the new sinks.
# On a new net: when it crosses from the source side, or when its driver
# can't take its load. A buffer whose own load passes the margin gets a
# second one halfway to the sinks, since a buffer reaches about 1,400 um
# at the slow corner. The spare buffer comes first, then an AND2 or OR2
# with its inputs joined.
proc tree_um {points} {
    # Rectilinear spanning tree, Prim's
    set done [list [lindex $points 0]]
    set rest [lrange $points 1 end]
    set length 0
    while {[llength $rest] > 0} {
        set best {}
        set best_distance {}
        set position 0
        foreach point $rest {
            foreach other $done {
                set d [distance $point $other]
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $position
                    set best_distance $d
                }
            }
            incr position
        }
        lappend done [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        incr length $best_distance
    }
    return [expr {double($length) / $::dbu}]
}
proc iterm_place {iterm} {
    return [inst_place [$iterm getInst]]
}
proc sinks_ff {sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [pin_ff $sink]}]
    }
    return $total
}

set buffered 0
set shortages {}
set buffer_count 0

# Buffer kinds for a load: the drive-4 buffer where it can take the load,
# else the drive-8 one; an AND2 or OR2 with its inputs joined where neither
# is free
proc buffer_kinds {load} {
    global load_margin usable
    if {$load <= $load_margin * [dict get $usable sky130_fd_sc_hd__buf_4/X]} {
        return {buf buf8 and2 or2}
    }
    return {buf8 buf and2 or2}
}

# Nearest free buffer to a point whose stub from the driver fits the
# driver's room (fF)
proc find_buffer {point driver_place room load {look 0}} {
    global free wire_ff detour buffer_input_ff
    foreach kind [buffer_kinds $load] {
        if {![dict exists $free $kind]} {
            continue
        }
        set candidates [lsort -integer -index 1 [lmap spare [dict get $free $kind] {
            lassign $spare inst sx sy
            list $inst [distance [list $sx $sy] $point] $sx $sy
        }]]
        foreach candidate $candidates {
            lassign $candidate inst d sx sy
            set stub [expr {$detour * [distance [list $sx $sy] $driver_place] / $::dbu}]
            if {$buffer_input_ff + $wire_ff * $stub <= $room} {
                if {$look} {
                    return $inst
                }
                set position [lsearch -index 0 [dict get $free $kind] $inst]
                return [take $kind $position]
            }
        }
    }
    return {}
}

# Puts a buffer between a net and some of its sinks; returns the buffer's
# output net, or an empty string where no buffer fits
proc insert_buffer {net sinks point driver_place room role} {
    global block changed buffer_count shortages dry_run wire_ff detour
    set points [concat [list $point] [lmap sink $sinks {iterm_place $sink}]]
    set load [expr {[sinks_ff $sinks] + $wire_ff * $detour * [tree_um $points]}]
    set stage [find_buffer $point $driver_place $room $load]
    if {$stage eq ""} {
        lappend shortages [list [$net getName] $role [nearest_group {*}$point]]
        puts "Fix: no free buffer fits on [$net getName] ($role)"
        return {}
    }
    script_comment "Buffer on [$net getName] ($role)"
    untouch_inst $stage
    set output [$stage findITerm [expr {[[$stage getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]]
    foreach input [$stage getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set tie [$input getNet]
        dict set changed [$tie getName] 1
        untouch_net $tie
        disconnect_pin $input
        connect_pin $input $net
    }
    set driven [create_net metal_fix_drive_$buffer_count]
    incr buffer_count
    dict set changed [$driven getName] 1
    connect_pin $output $driven
    foreach sink $sinks {
        disconnect_pin $sink
        connect_pin $sink $driven
    }
    used $stage $role {*}$point [$net getName]
    return $driven
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Drives a set of sinks from a net's driver, adding a buffer halfway to
# the sinks, and again behind it, while the driver can't take the load
proc drive_sinks {net driver sinks role {depth 0}} {
    global load_margin wire_ff detour
    set from [iterm_place $driver]
    set points [concat [list $from] [lmap sink $sinks {iterm_place $sink}]]
    set load [expr {[sinks_ff $sinks] + $wire_ff * $detour * [tree_um $points]}]
    set room [expr {$load_margin * [usable_of $driver]}]
    if {$load <= $room} {
        return 1
    }
    set half [centre [list $from [centre [lrange $points 1 end]]]]
    if {$depth >= 3} {
        lappend ::shortages [list [$net getName] "three buffers deep" [nearest_group {*}$from]]
        return 0
    }
    set driven [insert_buffer $net $sinks $half $from $room relay]
    if {$driven eq ""} {
        return 0
    }
    return [drive_sinks $driven [driver_of $driven] $sinks $role [expr {$depth + 1}]]
}

# Old nets that the fix taps
dict for {name sinks} $tapped {
    set net [$block findNet [string range $name 4 end]]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && $iterm ni $sinks} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set from [iterm_place $driver]
    set held {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $sinks} {
            lappend held [iterm_place $iterm]
        }
    }
    set extra 0.0
    set reach 0
    foreach sink $sinks {
        set nearest_um {}
        foreach point $held {
            set d [expr {double([distance $point [iterm_place $sink]]) / $dbu}]
            if {$nearest_um eq "" || $d < $nearest_um} {
                set nearest_um $d
            }
        }
        set extra [expr {$extra + $wire_ff * $detour * $nearest_um}]
        set reach [expr {max($reach, [distance $from [iterm_place $sink]])}]
    }
    set existing [dict get $existing_load $name]
    set load [expr {$existing + [sinks_ff $sinks] + $extra}]
    set room [expr {$load_margin * [usable_of $driver] - $existing}]
    if {$load <= $load_margin * [usable_of $driver] && $reach <= $far} {
        continue
    }
    set role tap
    puts [format "Fix: %s (%s) has %.1f of %.1f fF at the slow corner, %.1f fF with the new pins; new sinks up to %.0f um away" \
              [$net getName] [[[$driver getInst] getMaster] getName] $existing [usable_of $driver] $load [expr {double($reach) / $dbu}]]
    if {$room <= $buffer_input_ff} {
        lappend shortages [list [$net getName] "no room for a buffer" [nearest_group {*}$from]]
        puts "Fix: [$net getName] has no room for a buffer's pin"
        continue
    }
    # A driver that can take its far sinks within the margin drives them
    # itself where no buffer fits.
    if {$load <= $load_margin * [usable_of $driver] && [find_buffer $from $from $room $load 1] eq ""} {
        puts "Fix: [$net getName] drives its new sinks itself, no free buffer within its stub's reach"
        continue
    }
    set driven [insert_buffer $net $sinks $from $from $room $role]
    if {$driven ne ""} {
        incr buffered
        drive_sinks $driven [driver_of $driven] $sinks $role
    }
}

# New nets
dict for {name net} $created {
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
        continue
    }
    set driver_index [dict get $net_driver $name]
    set crossing 0
    if {[dict get $side $driver_index] eq "source"} {
        if {[string match reg:* $name] || [string match pin:* $name]} {
            set crossing 1
        }
        foreach sink_index [expr {[dict exists $net_sinks $name] ? [dict get $net_sinks $name] : {}}] {
            if {[dict get $side $sink_index] eq "register"} {
                set crossing 1
            }
        }
    }
    if {$crossing} {
        set from [iterm_place $driver]
        set room [expr {$load_margin * [usable_of $driver]}]
        set driven [insert_buffer $net $sinks $from $from $room crossing]
        if {$driven ne ""} {
            incr buffered
            drive_sinks $driven [driver_of $driven] $sinks crossing
        }
    } elseif {[drive_sinks $net $driver $sinks drive]} {
        continue
    } else {
        incr buffered
    }
}
puts "Fix: $buffered nets take a spare buffer, $buffer_count buffers in all, $moved_pins pins moved"
close $report
close $pins_report

if {[info exists ::env(CHANGED_NETS)]} {
    set out [open $::env(CHANGED_NETS) w]
    foreach name [lsort [dict keys $changed]] {
        puts $out $name
    }
    close $out
}
puts "Fix: [llength $gates] spares for the logic, [dict size $created] nets made, [dict size $changed] nets to route"

# Spares used by group, kind and role, and the shortages
set out [open $::env(USED_REPORT).summary w]
puts $out [format "%-14s %-6s %-9s %5s" group kind role count]
foreach key [lsort [dict keys $tally]] {
    puts $out [format "%-14s %-6s %-9s %5d" {*}$key [dict get $tally $key]]
}
foreach shortage $shortages {
    puts $out "shortage: [join $shortage {, }]"
}
close $out

# Shortages fail the fix; a dry run lists them and goes on.
foreach shortage $shortages {
    puts "Fix: shortage: [join $shortage {, }]"
}
if {[llength $shortages] > 0 && !$dry_run} {
    puts "Fix: FAIL [llength $shortages] nets found no buffer that fits"
    exit 1
}

# The script, with the shortages of a dry run listed at its head
set out [open $::env(ECO_SCRIPT) w]
puts $out "# Metal fix's ECO script, written by flow/metal/eco_script.tcl in the patch search; make metal-patch renews it"
puts $out "# [llength $gates] spares for the logic, $buffer_count buffers, $moved_pins pins moved,\
          [expr {[dict size $created] + $buffer_count}] nets made"
foreach shortage $shortages {
    puts $out "# Shortage: [join $shortage {, }]"
}
puts $out ""
puts $out {set block [ord::get_db_block]}
puts $out [join $script "\n"]
close $out
puts "Fix: ECO script $::env(ECO_SCRIPT), [llength $script] lines"

if {[info exists ::env(PATCHED_DEF)]} {
    write_def $::env(PATCHED_DEF)
}
