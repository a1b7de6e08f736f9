# Global placement of semeru_jtg, ahead of scan stitching

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_4_io_flops

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_master -left 1 -right 1

# Read capture beside each macro
# An SRAM's read data comes after the falling edge, so its capture flops have
# half a cycle. The placer pulled the template banks' capture flops up to
# 1.6 mm toward the frame sequencer, and the line buffers' toward the
# shifter. Each wrapper's cells are held to a strip along the macro's side
# that carries the captured port: port 0 for the template banks, port 1
# for the line buffers. Port 0's data bus faces south unless the macro is
# flipped upside down (R180, MX), as the compact derivative's south row is.
# A strip stops at the core's edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set capture_depth [expr {round(100.0 * $dbu)}]
set capture_gap [expr {round(2.0 * $dbu)}]
foreach {wrapper port} {u_tb0 0 u_tb1 0 u_tb2 0 u_tb3 0 u_epa 1 u_epb 1} {
    set macro [$block findInst $wrapper.u_macro]
    set flipped [expr {[$macro getOrient] in {R180 MX}}]
    set side [expr {($port == 0) != $flipped ? "south" : "north"}]
    set box [$macro getBBox]
    if {$side eq "south"} {
        set y0 [expr {[$box yMin] - $capture_gap - $capture_depth}]
        set y1 [expr {[$box yMin] - $capture_gap}]
    } else {
        set y0 [expr {[$box yMax] + $capture_gap}]
        set y1 [expr {min([$box yMax] + $capture_gap + $capture_depth, [[$block getCoreArea] yMax])}]
    }
    set region [odb::dbRegion_create $block ${wrapper}_capture]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region ${wrapper}_capture]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $wrapper.* [$inst getName]] && [$inst getName] ne "$wrapper.u_macro"} {
            $group addInst $inst
            incr members
        }
    }
    puts "Global placement: $members cells of $wrapper held $side of its macro"
}

# Tone tables
# Each tone's quarter-wave table is a cone of some 600 small gates behind
# its sample and slope registers, wired densely among themselves. The placer
# packs each into a round clump at the target density, whose own wires then
# fill every track over it. Padding its cells spreads the clump.
if {$table_padding > 0} {
    set table_cells {}
    set frontier {}
    foreach inst [$block getInsts] {
        if {[regexp {u_tone_nco\.(sample|slope)_q} [$inst getName]]} {
            set net [[$inst findITerm D] getNet]
            lappend frontier $net
        }
    }
    array set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[info exists seen([$driver getName])] ||
                [regexp {__(s?dfr|s?dfs|s?dfx|dl|sdl|edf|conb)} [[$driver getMaster] getName]]} {
                continue
            }
            set seen([$driver getName]) 1
            lappend table_cells [$driver getName]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend frontier [$input getNet]
                }
            }
        }
    }
    set_placement_padding -instances $table_cells -left $table_padding -right $table_padding
    puts "Global placement: [llength $table_cells] cells of the tone tables padded by $table_padding sites"
}

# The logic gathers in the south band's middle at the target density, where
# global routing overflowed met1 and met3 at 0.5.
global_placement -timing_driven -density $placement_density -skip_routability

save_stage 3_1_global_place
