# Constraint checks of the placed semeru_jtg in one mode (MODE)

source [file join [file dirname [info script]] semeru_jtg setup.tcl]
set mode $::env(MODE)
read_stage 3_place $mode
estimate_parasitics -placement

set report $build/reports/check_timing.$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set findings [lsearch -all -inline [split [read $file] "\n"] Warning:*]
close $file

if {[llength $findings]} {
    foreach finding $findings {
        puts "Check: FAIL $mode: $finding"
    }
    exit 1
}
puts "Check: $mode constraints leave no endpoint, clock pin or loop open"
