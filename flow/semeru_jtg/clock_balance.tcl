# Balance of the line clock's taps and electrical repair on the routed
# semeru_jtg, from extracted wires

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_2_route

set block [ord::get_db_block]

# The taps were balanced on estimated wires, which read the long trees and
# the north trunk up to 0.4 ns slower than extraction does, so the taps come
# apart once routed. Here each tap at the trunk's ends takes further
# pads, one a round, until the mean arrival of its registers is within reach
# of the latest tap's at the start. The target stays put, since pads load
# the trunk and move it.

# Taps at the trunk's ends, with the pads ahead of them; antenna
# repair may have put repeaters or diodes on the trunk, which belong to no
# tap
proc taps {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tap_* [$inst getName]]} {
            continue
        }
        set pads {}
        set net [[$inst findITerm [clock_input $inst]] getNet]
        while {![regexp {^clock_trunk_(north|middle|south)_2_\d+$} [$net getName]]} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [repeater_kind [[$driver getInst] getMaster]] ne "buffer"} {
                break
            }
            if {[string match clock_pad* [[$driver getInst] getName]]} {
                set pads [linsert $pads 0 [$driver getInst]]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[regexp {^clock_trunk_(north|middle|south)_2_\d+$} [$net getName]]} {
            lappend found [list $inst $pads]
        }
    }
    return $found
}

set reach 0.05
set rounds 4
index_rows
for {set round 0} {$round < $rounds} {incr round} {
    extract_for_timing $rc_rules(max)

    # Pad delays as extracted
    set pad_delay {}
    set arrivals {}
    foreach tap [taps] {
        lassign $tap inst pads
        dict set arrivals $inst [mean_arrival $inst]
        foreach pad $pads {
            set name [$pad getName]
            dict lappend pad_delay [[$pad getMaster] getName] \
                [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    dict for {master delays} $pad_delay {
        dict set pad_delay $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "Clock balance: round %d, taps from %.3f to %.3f ns" $round $earliest $latest]
    if {$round == 0} {
        set target $latest
    }
    if {$target - $earliest < $reach} {
        break
    }

    # Pads, with the nets to route again
    global_route -start_incremental
    set touched {}
    set edits 0
    dict for {inst arrival} $arrivals {
        set short [expr {$target - $arrival}]
        set pick {}
        dict for {master delay} $pad_delay {
            if {$delay <= $short + $reach / 2 && ($pick eq "" || $delay > [dict get $pad_delay $pick])} {
                set pick $master
            }
        }
        if {$short < $reach || $pick eq ""} {
            continue
        }
        set cell [insert_buffer -buffer_cell $pick -load_pins [list "[$inst getName]/[clock_input $inst]"] \
                      -buffer_name clock_pad -net_name clock_pad_net]
        if {[catch {$cell getName}]} {
            set cell [$block findInst [get_full_name $cell]]
        }
        place_on_free_site $cell {*}[$inst getLocation]
        lappend touched [[$cell findITerm A] getNet]
        incr edits
    }
    puts "Clock balance: round $round, $edits pads added"
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    if {$edits == 0} {
        break
    }
    detailed_route_holding_spares -output_drc $build/reports/5_3_clock_balance.drc.rpt -verbose 0
}

# Early leaves
# Below a tap, the tree builder balances a gate copy by the gate's own
# delay, and a copy that drives further gates comes out early: on the
# first layout with shared generator copies, the tone registers behind
# them arrived 0.59 ns ahead of the latest register, against a skew limit
# of 0.6 ns. Each copy whose registers reach more than 0.35 ns ahead of
# the latest takes one pad, no larger than its own latest register leaves
# room for.
set leaf_skew 0.35
extract_for_timing $rc_rules(max)
set line_net [[$block findBTerm line_clk] getNet]
set latest 0.0
foreach pin [register_pins $line_net] {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
}
if {![dict exists $pad_delay sky130_fd_sc_hd__clkbuf_2]} {
    dict set pad_delay sky130_fd_sc_hd__clkbuf_2 0.25
}
proc leaf_copies {net} {
    set copies {}
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            lappend copies $inst
        } elseif {[repeater_kind $master] ne "" && [output_net $inst] ne "NULL"} {
            # A dummy load that the tree builder left has no output net.
            lappend copies {*}[leaf_copies [output_net $inst]]
        }
    }
    return $copies
}
global_route -start_incremental
set touched {}
foreach inst [leaf_copies $line_net] {
    set arrivals [lmap pin [register_pins [output_net $inst]] {get_property [get_pins $pin] arrival_max_rise}]
    if {![llength $arrivals]} {
        continue
    }
    set short [expr {$latest - $leaf_skew - [tcl::mathfunc::min {*}$arrivals]}]
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    set pick {}
    dict for {master delay} $pad_delay {
        if {$delay <= $room && $delay <= $short + 0.15 && ($pick eq "" || $delay > [dict get $pad_delay $pick])} {
            set pick $master
        }
    }
    if {$short <= 0 || $pick eq ""} {
        continue
    }
    set cell [insert_buffer -buffer_cell $pick -load_pins [list "[$inst getName]/CLK"] \
                  -buffer_name clock_leaf_pad -net_name clock_leaf_pad_net]
    # On a routed database the command hands back the timer's instance,
    # which answers getName too, so the database's is looked up by name.
    if {![string match *_p_odb__dbInst $cell]} {
        set cell [$block findInst [get_full_name $cell]]
    }
    place_on_free_site $cell {*}[$inst getLocation]
    lappend touched [[$cell findITerm A] getNet]
}
puts [format "Clock balance: %d early leaf copies padded, latest register %.3f ns" [llength $touched] $latest]
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
if {[llength $touched]} {
    detailed_route_holding_spares -output_drc $build/reports/5_3_clock_balance.drc.rpt -verbose 0
}

# Electrical and hold repair on extracted wires
# A few nets that passed on global routes, with their margin, break the
# slew limit once routed, and a few paths from the scan inputs lose their
# hold margin. Each corner reads its own extraction. The test ports are
# freed for the electrical repair, as behind the clock tree.
foreach {corner rc} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rc_rules($rc)
    write_spef $build/reports/5_3_clock_balance.$corner.spef
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build/reports/5_3_clock_balance.$corner.spef
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_all_nets -slew_margin 5 -cap_margin 5
read_constraints func
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
global_connect
global_route -end_incremental

# Extraction drops the router's patches, so the router runs once more
# after the last one.
detailed_route_holding_spares -output_drc $build/reports/5_3_clock_balance.drc.rpt -verbose 0

# Further electrical rounds
# A buffer that the repair places on the straight line between a south-band
# driver and a middle-band load can face the TB1-TB2 gap, which carries no
# route, and its new wire then runs round a macro and breaks the slew limit
# that the repair estimated. Each round repairs what the routed wires show,
# until none is over. The metal fill adds coupling afterwards, which took
# pins at 1.50 ns to 1.54 ns, so a round counts against 90% of the SDC's
# 1.5 ns. The base revision is frozen, and its routes passed.
set electrical_rounds [expr {$revision eq "compact" ? 3 : 0}]
for {set round 1} {$round <= $electrical_rounds} {incr round} {
    extract_for_timing $rc_rules(max)
    set_max_transition 1.35 [current_design]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    read_constraints func
    set_propagated_clock [all_clocks]
    puts "Electrical round $round: $slews slew and $caps capacitance violations on routed wires, slew against 90% of its limit"
    if {$slews + $caps == 0} {
        break
    }
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design_all_nets -slew_margin 10 -cap_margin 10
    read_constraints func
    set_propagated_clock [all_clocks]
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route_holding_spares -output_drc $build/reports/5_3_clock_balance.drc.rpt -verbose 0
}
check_placement -verbose
check_antennas -report_file $build/reports/5_3_clock_balance.antenna.rpt
save_stage 5_3_clock_balance
