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
