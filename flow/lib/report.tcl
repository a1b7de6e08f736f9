# Reports of a stage

# One line for each of the worst endpoints: slack, cell stages, start and end
proc report_worst_paths {count corner} {
    set lines {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack -corner $corner] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set stages 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr stages
            }
        }
        lappend lines [list [get_property $path_end slack] $stages $start $end]
    }
    set report {}
    foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
        lappend report [format "%8.3f %4d  %s -> %s" {*}$line]
    }
    return [join $report "\n"]
}

proc report_stage {stage} {
    global build setup_corner
    set base $build/reports/$stage

    report_worst_slack -max -digits 3 > $base.summary.rpt
    report_wns -digits 3 >> $base.summary.rpt
    report_tns -digits 3 >> $base.summary.rpt
    report_worst_slack -min -digits 3 >> $base.summary.rpt
    set summary [open $base.summary.rpt a]
    puts $summary "\nslack stages  start -> end, 20 worst endpoints at $setup_corner"
    puts $summary [report_worst_paths 20 $setup_corner]
    close $summary

    report_checks -path_delay max -group_path_count 20 -corner $setup_corner \
        -fields {slew cap input_pins fanout} -format full_clock_expanded > $base.setup.rpt
    report_checks -path_delay min -group_path_count 20 > $base.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt
    report_design_area > $base.area.rpt
    report_cell_usage > $base.cells.rpt
    report_design_area
}

# Clock arrival at the clock pins of registers and macros, by root clock:
# late figures at the slow corner, early ones at the fast corner
proc report_clock_latency_summary {file} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_clock_gate $master] || [repeater_kind $master] ne ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ni {clk0 clk1}} {
                continue
            }
            set root [lindex [clock_root $iterm] 0]
            if {$root eq ""} {
                continue
            }
            set sta_pin [get_pins "[$inst getName]/$pin"]
            dict lappend arrivals $root [list [get_property $sta_pin arrival_max_rise] \
                                             [get_property $sta_pin arrival_min_rise]]
        }
    }
    set report [open $file w]
    puts $report [format "%-10s %6s %8s %8s %8s %8s %8s" clock pins late_min late_mean late_max spread early_min]
    dict for {root values} $arrivals {
        set late [lmap value $values {lindex $value 0}]
        set early [lmap value $values {lindex $value 1}]
        set low [tcl::mathfunc::min {*}$late]
        set high [tcl::mathfunc::max {*}$late]
        puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $root [llength $late] $low \
                          [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $high [expr {$high - $low}] \
                          [tcl::mathfunc::min {*}$early]]
    }
    close $report
}
