# Worst setup slack of the compact derivative at the slow corner at shorter
# line periods (PERIODS), on the sign-off's extracted wires (SPEF), with the
# FEC grade's budgets held in nanoseconds

source [file join [file dirname [info script]] .. flow semeru_jtg setup.tcl]
read_db $build/6_final.odb
define_corners ss_100C_1v60
read_liberty -corner ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_spef -corner ss_100C_1v60 $::env(SPEF)

foreach period $::env(PERIODS) {
    set line_period $period
    set serdes_output_pct [expr {6.43 / $line_period * 100.0}]
    set marker_output_pct [expr {4.5 / $line_period * 100.0}]
    source [file join $flow_dir .. constraints func.sdc]
    set_propagated_clock [all_clocks]
    puts [format "Headroom: line_clk at %.2f ns, worst setup slack %+.3f ns at ss_100C_1v60" \
              $period [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
