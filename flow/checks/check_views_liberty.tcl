# Port timing of semeru_jtg at one corner, from the routed block or from its timing view

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS)
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
}
set views_sdc $views/$view_name.views.sdc

# Port groups
# Outputs give their clock-to-output, inputs their setup and hold at the pin.
set port_groups {
    serdes_data   output {serdes_data[*]}
    serdes_interp output {serdes_interp[*]}
    marker        output {marker[*]}
    cfg_outputs   output {cfg_out_data[*] cfg_out_valid cfg_in_ready}
    scan_out      output {scan_out[*]}
    cfg_inputs    input  {cfg_in_data[*] cfg_in_valid cfg_out_ready}
    scan_in       input  {scan_in[*]}
}

# Lines of the views SDC whose command is in the list
proc sdc_lines {commands} {
    global views_sdc
    set lines {}
    set file [open $views_sdc]
    set command ""
    while {[gets $file line] >= 0} {
        if {$command eq ""} {
            set command [lindex [split $line] 0]
            set text ""
        }
        append text $line \n
        if {![string match {*\\} $line]} {
            if {$command in $commands} {
                lappend lines $text
            }
            set command ""
        }
    }
    close $file
    return $lines
}

# Clock of each port, as the views SDC budgets it
set port_clock [dict create]
foreach line [sdc_lines {set_input_delay set_output_delay}] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
        dict set port_clock $port $clock
    }
}
if {![dict size $port_clock]} {
    puts "Check: FAIL no port delays in $views_sdc"
    exit 1
}

if {$side eq "block"} {
    lassign [dict get $view_corners $corner] rc cell_lib
    read_db $build/6_final.odb
    define_corners $corner
    read_liberty -corner $corner $cell_lib
    read_liberty -corner $corner $sram_lib
    read_spef -corner $corner $views/$design.$corner.spef
    read_sdc $views_sdc
} else {
    read_liberty $views/$design.$corner.lib

    # Top with the view as its only cell, ports joined by name
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins */$design/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
                dict set widths $base [expr {$bit + 1}]
            }
        } else {
            set base $name
            dict set widths $base 0
        }
        dict set directions $base [get_property $pin direction]
    }
    set top_file [file join [file dirname $::env(FIGURES)] views_top.$corner.v]
    set top [open $top_file w]
    puts $top "module views_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $top "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {string cat .$base ( $base )}]
    puts $top "  $design u_block ([join $connections {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $top_file
    link_design views_top

    # The model's delay arcs leave out the block's on-chip variation, which
    # the top applies to them as to any of its cells, so the top's session
    # takes the block's clocks, loads and derates. The SRAM's own derate
    # names a library that the top does not read.
    foreach line [sdc_lines {create_clock set_load set_timing_derate}] {
        if {![string match *get_lib_cells* $line]} {
            eval $line
        }
    }
}

# Common port constraints
# Every port is timed against its clock's edge at the clock pin, with no
# port delay and no uncertainty, so that a slack reads as the figure itself.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set figures [open $::env(FIGURES) w]
foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        puts "Check: FAIL no ports match $patterns"
        exit 1
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $port_clock $name]} {
            puts "Check: FAIL $name has no port delay in $views_sdc"
            exit 1
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock [dict get $port_clock $name] $port
        } else {
            set_output_delay 0 -clock [dict get $port_clock $name] $port
        }
    }
}
foreach {group direction patterns} $port_groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set clock [dict get $port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {$direction eq "input"} {
            set values [list setup $late [expr {$period - $late}] hold $early [expr {-$early}]]
        } else {
            set values [list clock_to_output_max $late [expr {$period - $late}] clock_to_output_min $early $early]
        }
        foreach {figure slack value} $values {
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set value none
            } else {
                set value [format %.4f $value]
            }
            puts $figures "$group $name $clock $figure $value"
        }
    }
}

# Insertion delay at the registers and the SRAMs' clock pins, without the
# derates, as the view's clock tree arcs count it; the view's own figures
# are read from its text. The SRAM pins count because the view takes them
# in: on the compact derivative PRF's clk0 came 25 ps ahead of every
# register, and the view's least insertion was that pin's arrival.
if {$side eq "block"} {
    unset_timing_derate
    set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ clk*"]
    foreach clock [lsort -unique [dict values $port_clock]] {
        set early {}
        set late {}
        set clock_pins [all_registers -rise_clock $clock -clock_pins]
        foreach pin $macro_clock_pins {
            if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
                lappend clock_pins $pin
            }
        }
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_min_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend early $arrival
                lappend late [get_property $pin arrival_max_rise]
            }
        }
        if {![llength $early]} {
            puts "Check: FAIL no register of $clock has a clock arrival"
            exit 1
        }
        puts $figures [format "%s_tree %s %s insertion_min %.4f" $clock $clock $clock [tcl::mathfunc::min {*}$early]]
        puts $figures [format "%s_tree %s %s insertion_max %.4f" $clock $clock $clock [tcl::mathfunc::max {*}$late]]
    }
}
close $figures
puts "Check: $side figures at $corner written to $::env(FIGURES)"
