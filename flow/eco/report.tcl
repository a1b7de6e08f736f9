# Extracted wires at both corners, the slow corner with the maximum rules
# and the fast one with the minimum, as the port report reads them before
# and after the ECO
proc read_extraction {name} {
    global rc_rules build
    foreach {corner rc} {ss_100C_1v60 max ff_n40C_1v95 min} {
        extract_parasitics -ext_model_file $rc_rules($rc)
        write_spef $build/reports/$name.$corner.spef
    }
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $build/reports/$name.$corner.spef
    }
}

# Worst paths to the SerDes and marker pins: setup at the slow corner and
# hold at the fast one, in functional mode

proc report_port_paths {file} {
    global setup_corner
    set out [open $file w]
    foreach {check corner} [list max $setup_corner min ff_n40C_1v95] {
        foreach ports {{serdes_data[*] serdes_interp[*]} {marker[*]}} {
            puts $out "[expr {$check eq "max" ? "setup" : "hold"}] at $corner, to $ports"
            foreach path_end [find_timing_paths -path_delay $check -to [get_ports $ports] -group_path_count 5 \
                                  -endpoint_path_count 1 -sort_by_slack -corner $corner] {
                puts $out [format "%8.3f  %s -> %s" [get_property $path_end slack] \
                               [get_full_name [get_property $path_end startpoint]] \
                               [get_full_name [get_property $path_end endpoint]]]
            }
            puts $out ""
        }
    }
    close $out
    foreach ports {{serdes_data[*] serdes_interp[*]} {marker[*]}} {
        report_checks -path_delay max -to [get_ports $ports] -corner $setup_corner \
            -fields {slew cap fanout} -format full_clock_expanded >> $file
    }
}
