# Writes a copy of a semeru_jtg layout (CLOCK_DB) without the slowest delay pad of line_clk, into BROKEN_DB

source [file join [file dirname [info script]] .. flow semeru_jtg setup.tcl]
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# The pad whose master has the longest delay goes, and its loads move to its
# input, so that one tap runs ahead of the rest of the tree.
set order {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2}
set pick {}
foreach inst [$block getInsts] {
    set rank [lsearch -exact $order [[$inst getMaster] getName]]
    if {$rank < 0 || ![string match clock_pad* [$inst getName]]} {
        continue
    }
    if {[lindex [clock_root [$inst findITerm A]] 0] ne "line_clk"} {
        continue
    }
    if {$pick eq "" || $rank < [lindex $pick 0]} {
        set pick [list $rank $inst]
    }
}
if {$pick eq ""} {
    error "no delay pad on line_clk in $::env(CLOCK_DB)"
}
set pad [lindex $pick 1]
set input [[$pad findITerm A] getNet]
set output [[$pad findITerm X] getNet]
set loads [clock_sinks $output]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
}
puts "Broken: [$pad getName] ([[$pad getMaster] getName]) removed, [llength $loads] loads moved to [$input getName]"
odb::dbInst_destroy $pad
odb::dbNet_destroy $output

write_db $::env(BROKEN_DB)
