# Setup and hold slack at one corner (CORNER), functional mode, of the logic
# that a database (CHECK_DB) changed from the ECO revision's net table
# (REFERENCE)

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
source [file join [file dirname [info script]] .. eco clock_networks.tcl]
source [file join [file dirname [info script]] tables.tcl]
set corner $::env(CORNER)
lassign [dict get $view_corners $corner] rc cell_lib
set sdc_file(func) [file normalize $::env(SDC)]

read_db $::env(CHECK_DB)
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets changed from the ECO, supplies aside
# The table is made ahead of the extraction, which drops the router's
# patches.
lassign [clock_networks $block {line_clk ctrl_clk}] clock_cells clock_nets
set rows [net_rows $block $clock_nets]
set reference [read_net_rows $::env(REFERENCE)]
if {![dict exists $reference line_clk]} {
    puts "Check: FAIL the ECO's table $::env(REFERENCE) has no line_clk"
    exit 1
}
set changed {}
foreach name [changed_nets $reference $rows] {
    if {[dict exists $rows $name] && [lindex [dict get $rows $name] 0] ne "supply"} {
        lappend changed $name
    }
}
if {![llength $changed]} {
    puts "Check: FAIL $corner: no net of $::env(CHECK_DB) differs from the ECO's, so there is no new logic to time"
    exit 1
}

# Extracted wires
# The slow corner takes the maximum rules and the fast one the minimum, as
# in the ECO's final report.
extract_parasitics -ext_model_file $rc_rules($rc)
write_spef $::env(SPEF)
read_spef -corner $corner $::env(SPEF)

# Endpoints: register data pins and outputs that the changed nets reach
set nets [get_nets $changed]
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set loads {}
foreach pin [get_pins -of_objects $nets] {
    dict set loads [get_full_name $pin] 1
}
set endpoints {}
set direct 0
foreach pin [get_fanout -from $nets -endpoints_only] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port] ? [get_property $pin direction] eq "output" : [dict exists $data_pins $name]} {
        dict set endpoints $name $pin
        if {[dict exists $loads $name]} {
            incr direct
        }
    }
}
puts "Check: $corner: [count_of [dict size $endpoints] endpoint] in the fan-out of [count_of [llength $changed] net]\
      changed from the ECO, $direct of them on a changed net; extracted wires with the $rc rules, $::env(SDC)"
if {![dict size $endpoints]} {
    puts "Check: FAIL $corner: the changed nets reach no register data pin or output"
    exit 1
}

# Slack at each endpoint
# An endpoint that no check times has a slack beyond any path's reach; it
# is listed, not failed.
set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "Check: FAIL $message"
    }
}
proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}
proc slack_text {slack} {
    if {[timed $slack]} {
        return [format %.3f $slack]
    }
    return -
}
set report [open $::env(REPORT) w]
puts $report "Setup and hold slack (ns) at $corner of the endpoints that the nets changed from the ECO reach"
puts $report [format "%10s %10s  %s" setup hold endpoint]
set worst {setup {} hold {}}
set negative {}
set untimed {}
set table {}
dict for {name pin} $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![timed $setup] && ![timed $hold]} {
        lappend untimed $name
        continue
    }
    set least {}
    foreach {check slack} [list setup $setup hold $hold] {
        if {![timed $slack]} {
            continue
        }
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
        if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $name]
        }
        if {$slack < 0} {
            lappend negative [list $slack $check $name]
        }
    }
    lappend table [list $name $setup $hold $least]
}
foreach item [lsort -real -index 0 $negative] {
    lassign $item slack check name
    fail [format "%s: %s slack %.3f ns at %s is negative" $corner $check $slack $name]
}
foreach row [lsort -real -index 3 $table] {
    lassign $row name setup hold
    puts $report [format "%10s %10s  %s" [slack_text $setup] [slack_text $hold] $name]
}
foreach name $untimed {
    puts $report [format "%10s %10s  %s" - - $name]
}
close $report

if {[llength $untimed]} {
    puts "Check: $corner: [count_of [llength $untimed] endpoint] without a setup or hold check, such as [lindex $untimed 0]"
}
foreach check {setup hold} {
    if {[dict get $worst $check] eq ""} {
        fail "$corner: no endpoint of the changed logic has a $check check"
        continue
    }
    lassign [dict get $worst $check] slack name
    puts [format "Check: %s: worst %s slack %.3f ns at %s" $corner $check $slack $name]
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to [dict get $endpoints $name] \
        -format full_clock_expanded >> $::env(REPORT)
}
if {$failures} {
    puts "Check: FAIL $corner: [count_of $failures slack] negative or missing at the endpoints of the changed logic"
    exit 1
}
puts "Check: $corner: setup and hold slack of the changed logic not negative"
