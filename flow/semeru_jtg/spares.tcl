# Spare cells of semeru_jtg, placed beside the units they serve after global
# placement and ahead of scan stitching

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Spare rule
# A row names the region, the clock of its spare flops, its count of groups,
# the density that its groups' windows may reach, the group mix, and the
# registers that the groups serve. A register's pattern counts for the
# first row that it matches. The counts follow dry runs of metal fixes on
# earlier ECO databases (the plan's Spare cells section). Four groups go
# right beside the read-back register, where any change to the register
# map lands; its data input's driver is a small cell there. The limit
# compares among the error schedules' counts and active limits are where
# a change to the status or error insertion completes its terms, so their
# groups hold twice the gates and buffers that release 1.3's fix needs
# there. Crossing nets start there and at the frame sequencer's line
# flags, whose groups carry two drive-8 buffers for nets across the block.
# The edge placer's control lies partly south of the line buffer and
# partly in the north band.
set spare_rule {
    regbank     line_clk  4  0.5   standard  {u_reg_bank.rsp_data_q* u_reg_bank.address_q*}
    regbank     line_clk  4  0.35  standard  {u_reg_bank.*}
    regbank     ctrl_clk  3  0.35  standard  {u_cfg_port.*}
    overlay     line_clk  3  0.5   compare   {u_overlay.u_b?.made* u_overlay.bit_made* u_reg_bank.error_active_q*}
    overlay     line_clk  5  0.35  standard  {u_overlay.*}
    frameseq    line_clk  6  0.35  launch    {
        u_frame_seq.running* u_frame_seq.row* u_frame_seq.column* u_frame_seq.group*
        u_frame_seq.first_word* u_frame_seq.toh_address* u_frame_seq.bank* u_frame_seq.frame_base*
        u_frame_seq.frame_count* u_frame_seq.pointer* u_frame_seq.counted* u_frame_seq.stuff*
        u_frame_seq.position_* u_frame_seq.offset* u_frame_seq.spe_started* u_frame_seq.ndf_*
        u_frame_seq.preload_position* u_frame_seq.ptr_event* u_frame_seq.tb_* u_frame_seq.line_flags*
    }
    marker      line_clk  4  0.35  launch    {u_marker_out.*}
    edgeplacer  line_clk  5  0.35  standard  {
        u_edge_placer.word_q* u_edge_placer.line_valid_q* u_edge_placer.line_index_q*
        u_edge_placer.ep?_p?_addr* u_edge_placer.ep?_p?_en* u_edge_placer.ep?_p0_we*
        u_edge_placer.valid_q* u_edge_placer.odd_q* u_edge_placer.even_flops_q* u_edge_placer.odd_flops_q*
        u_edge_placer.shift\[78\]_q* u_edge_placer.quarter\[789\]_q* u_edge_placer.code_q* u_edge_placer.out_valid*
    }
    north       line_clk  6  0.35  standard  {
        u_edge_placer.serdes_data* u_edge_placer.serdes_interp* u_edge_placer.samples_q*
        u_edge_placer.quarter10_q* u_edge_placer.shift9_q* u_edge_placer.window_q*
        u_edge_placer.newest_* u_epa.* u_epb.*
    }
}

# The compact derivative already contains release 1.3's change, so its
# limit-compare groups take the standard mix.
if {$revision eq "compact"} {
    set rule {}
    foreach {region clock groups density mix patterns} $spare_rule {
        if {$mix eq "compare"} {
            set mix standard
        }
        lappend rule $region $clock $groups $density $mix $patterns
    }
    set spare_rule $rule
}

# Group mix
# A metal fix can add no cell, diodes included. Every gate has drive 2,
# since it can't be sized later and may drive a few hundred um of new wire
# (a NOR2 about 300 um at the slow corner). Buffers of drive 4 reach about
# 1,400 um and take the nets that cross between units and the taps on
# small old drivers, two a group; the drive-8 buffer reaches about
# 2,500 um. The other mixes add to the standard one.
set spare_mix {
    inv    sky130_fd_sc_hd__inv_2     3
    nand2  sky130_fd_sc_hd__nand2_2   3
    nor2   sky130_fd_sc_hd__nor2_2    3
    and2   sky130_fd_sc_hd__and2_2    1
    or2    sky130_fd_sc_hd__or2_2     1
    xor2   sky130_fd_sc_hd__xor2_2    1
    xnor2  sky130_fd_sc_hd__xnor2_2   1
    mux2   sky130_fd_sc_hd__mux2_2    1
    buf    sky130_fd_sc_hd__buf_4     2
    buf8   sky130_fd_sc_hd__buf_8     0
    diode  sky130_fd_sc_hd__diode_2   2
    flop   sky130_fd_sc_hd__sdfrtp_2  1
}
set mix_additions {
    standard {}
    compare  {inv 2 nand2 7 nor2 3 buf 4}
    launch   {buf8 2}
}
proc group_mix {name} {
    global spare_mix mix_additions
    set mix {}
    foreach {type master_name count} $spare_mix {
        if {[dict exists $mix_additions $name $type]} {
            incr count [dict get $mix_additions $name $type]
        }
        lappend mix $type $master_name $count
    }
    return $mix
}

# Logic cells and the registers each row serves
set logic_cells 0
set served {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fill_cells} {
        continue
    }
    incr logic_cells
    if {[$master findMTerm CLK] eq "NULL" || [is_clock_gate $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set row 0
    foreach {region clock groups density mix patterns} $spare_rule {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                dict lappend served $row [list [$box xCenter] [$box yCenter]]
                break
            }
        }
        incr row
    }
}

# Cluster centres of a row's registers, one for each group
# k-means, seeded west to east so that every run gives the same groups
proc cluster_centres {points count} {
    set points [lsort -integer -index 0 $points]
    set size [llength $points]
    if {$size < $count} {
        error "$size registers for $count groups"
    }
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $points [expr {(2 * $k + 1) * $size / (2 * $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums {}
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance {}
            set k 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            dict lappend sums $best $point
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            if {![dict exists $sums $k]} {
                lappend moved [lindex $centres $k]
                continue
            }
            set members [dict get $sums $k]
            set xs [lmap point $members {lindex $point 0}]
            set ys [lmap point $members {lindex $point 1}]
            lappend moved [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $members]]
        }
        set settled [expr {[lmap centre $moved {lrange $centre 0 1}] eq [lmap centre $centres {lrange $centre 0 1}]}]
        set centres $moved
        if {$settled} {
            break
        }
    }
    return [lsort -integer -index 0 $centres]
}

# Free space
# Global placement spreads the logic to its target density of 0.4. A group
# takes the nearest 40 um window that stays under its row's density with
# the group in it, in a 120 um surround under that density plus 0.05. At
# 0.35 groups keep out of the south band's densest rows but stay close
# enough to their unit that a fix's new wires are short; at 0.25 the
# overlay's groups lay up to 409 um away. The groups beside the read-back
# register and the error schedules may go up to 0.5, since the fix's gates
# there tap nets of small cells that can't drive far.
set bin_size [expr {round(10.0 * $dbu)}]
set window_bins 4
set surround_bins 12
set reach_limit [expr {round(1500.0 * $dbu)}]

# Density grid
# The capture fences count as full, since legalization would keep a spare
# out of them or pull it in among the fenced cells.
set columns [expr {[$core dx] / $bin_size + 1}]
set rows [expr {[$core dy] / $bin_size + 1}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set cell_area($i,$j) 0.0
        set row_area($i,$j) 0.0
    }
}
proc bin_of {x y} {
    global core bin_size
    return [list [expr {($x - [$core xMin]) / $bin_size}] [expr {($y - [$core yMin]) / $bin_size}]]
}
proc add_area {x y area} {
    global cell_area columns rows
    lassign [bin_of $x $y] i j
    set i [expr {min(max($i, 0), $columns - 1)}]
    set j [expr {min(max($j, 0), $rows - 1)}]
    set cell_area($i,$j) [expr {$cell_area($i,$j) + $area}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [lindex [bin_of [$box xMin] [$box yCenter]] 1]
    set first [lindex [bin_of [$box xMin] 0] 0]
    set last [lindex [bin_of [expr {[$box xMax] - 1}] 0] 0]
    for {set i $first} {$i <= $last} {incr i} {
        set west [expr {max([$box xMin], [$core xMin] + $i * $bin_size)}]
        set east [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin_size)}]
        set row_area($i,$j) [expr {$row_area($i,$j) + double($east - $west) * [$box dy]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    add_area [$box xCenter] [$box yCenter] [expr {double([$box dx]) * [$box dy]}]
}
proc fill_box {box} {
    global cell_area row_area columns rows
    lassign [bin_of [$box xMin] [$box yMin]] i0 j0
    lassign [bin_of [$box xMax] [$box yMax]] i1 j1
    for {set i [expr {max($i0, 0)}]} {$i <= min($i1, $columns - 1)} {incr i} {
        for {set j [expr {max($j0, 0)}]} {$j <= min($j1, $rows - 1)} {incr j} {
            set cell_area($i,$j) [expr {$cell_area($i,$j) + $row_area($i,$j)}]
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        fill_box $box
    }
}

# The channels and their mouths have rows under soft blockages, which keep
# them free for the traffic across the macro row, so they count as full too.
foreach blockage [$block getBlockages] {
    fill_box [$blockage getBBox]
}

# Sums from the core's corner
proc sum_tables {} {
    global cell_area row_area cell_sum row_sum columns rows
    for {set i -1} {$i < $columns} {incr i} {
        set cell_sum($i,-1) 0.0
        set row_sum($i,-1) 0.0
    }
    for {set j 0} {$j < $rows} {incr j} {
        set cell_sum(-1,$j) 0.0
        set row_sum(-1,$j) 0.0
        for {set i 0} {$i < $columns} {incr i} {
            set left [expr {$i - 1}]
            set below [expr {$j - 1}]
            set cell_sum($i,$j) [expr {$cell_area($i,$j) + $cell_sum($left,$j) + $cell_sum($i,$below) - $cell_sum($left,$below)}]
            set row_sum($i,$j) [expr {$row_area($i,$j) + $row_sum($left,$j) + $row_sum($i,$below) - $row_sum($left,$below)}]
        }
    }
}

# Cell and row area of the bins i0..i1, j0..j1, clipped to the grid
proc window_areas {i0 j0 i1 j1} {
    global cell_sum row_sum columns rows
    set i0 [expr {max($i0, 0) - 1}]
    set j0 [expr {max($j0, 0) - 1}]
    set i1 [expr {min($i1, $columns - 1)}]
    set j1 [expr {min($j1, $rows - 1)}]
    set cells [expr {$cell_sum($i1,$j1) - $cell_sum($i0,$j1) - $cell_sum($i1,$j0) + $cell_sum($i0,$j0)}]
    set room [expr {$row_sum($i1,$j1) - $row_sum($i0,$j1) - $row_sum($i1,$j0) + $row_sum($i0,$j0)}]
    return [list $cells $room]
}

# Nearest free window in the same band
# A band lies between macro rows: the base revision has one row, the
# compact derivative two.
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set macro_spans [lsort -unique -integer -index 0 $macro_spans]
proc free_window {x y group_area window_limit} {
    global columns rows window_bins surround_bins bin_size core reach_limit
    set surround_limit [expr {$window_limit + 0.05}]
    global macro_spans
    set band 0
    foreach span $macro_spans {
        if {$y > [lindex $span 1]} {
            incr band
        }
    }
    set band_bottom [expr {$band > 0 ? [lindex $macro_spans [expr {$band - 1}] 1] : [$core yMin]}]
    set band_top [expr {$band < [llength $macro_spans] ? [lindex $macro_spans $band 0] : [$core yMax]}]
    set full [expr {double($bin_size) * $bin_size * $window_bins * $window_bins}]
    set margin [expr {($surround_bins - $window_bins) / 2}]
    set best {}
    for {set i 0} {$i <= $columns - $window_bins} {incr i} {
        set centre_x [expr {[$core xMin] + ($i + $window_bins / 2) * $bin_size}]
        set dx [expr {abs($centre_x - $x)}]
        if {$dx > $reach_limit || ($best ne "" && $dx >= [lindex $best 0])} {
            continue
        }
        for {set j 0} {$j <= $rows - $window_bins} {incr j} {
            set centre_y [expr {[$core yMin] + ($j + $window_bins / 2) * $bin_size}]
            if {$centre_y < $band_bottom || $centre_y > $band_top} {
                continue
            }
            set cost [expr {$dx + abs($centre_y - $y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            set i1 [expr {$i + $window_bins - 1}]
            set j1 [expr {$j + $window_bins - 1}]
            lassign [window_areas $i $j $i1 $j1] cells room
            if {$room < 0.9 * $full || ($cells + $group_area) / $room > $window_limit} {
                continue
            }
            lassign [window_areas [expr {$i - $margin}] [expr {$j - $margin}] \
                         [expr {$i1 + $margin}] [expr {$j1 + $margin}]] around around_room
            if {($around + $group_area) / $around_room > $surround_limit} {
                continue
            }
            set best [list $cost $centre_x $centre_y [expr {$cells / $room}] [expr {$around / $around_room}]]
        }
    }
    if {$best eq ""} {
        error [format "no free window within %.0f um of (%.1f, %.1f)" \
                   [expr {double($reach_limit) / $::dbu}] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    return [lrange $best 1 end]
}

# Masters, and each mix's area with its tie cell and a site either side
set masters {}
foreach {type master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for spare $type"
    }
    dict set masters $type $master
}
set tie [$db findMaster $tie_master]
set mix_area {}
foreach name [dict keys $mix_additions] {
    set area [expr {double([$tie getWidth] + 2 * [[$tie getSite] getWidth]) * [$tie getHeight]}]
    foreach {type master_name count} [group_mix $name] {
        set master [dict get $masters $type]
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight]}]
    }
    dict set mix_area $name $area
}
set scan_enable [[$block findBTerm scan_en] getNet]

# One group, tied off
proc add_group {prefix clock x y mix} {
    global block masters tie scan_enable
    set tie_cell [odb::dbInst_create $block $tie ${prefix}_tie_0]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie_cell findITerm LO] connect $low
    [$tie_cell findITerm HI] connect $high
    set cells [list $tie_cell]
    foreach {type master_name count} $mix {
        set master [dict get $masters $type]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
            lappend cells $inst
            if {$type eq "diode"} {
                continue
            }
            if {$type eq "flop"} {
                set output [odb::dbNet_create $block ${prefix}_${type}_${index}_q]
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm D] connect $low
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
        }
    }

    # The gates and their ties are held from repair and resizing. The flop
    # stays free, since the tree builder stops at a clock sink that it may
    # not touch (ODB-0370).
    foreach inst $cells {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # Largest first, so that the small cells fill in around the flop
    set sorted [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    foreach inst $sorted {
        place_on_free_site $inst $x $y
        set box [$inst getBBox]
        add_area [$box xCenter] [$box yCenter] [expr {double([$box dx]) * [$box dy]}]
    }
    return $cells
}

# Groups
index_rows
set table {}
set spare_count 0
set row 0
foreach {region clock groups density_limit mix patterns} $spare_rule {
    if {![dict exists $served $row]} {
        error "no registers match the $region row of the spare rule"
    }
    if {![info exists next_group($region)]} {
        set next_group($region) 1
    }
    foreach centre [cluster_centres [dict get $served $row] $groups] {
        lassign $centre unit_x unit_y members
        sum_tables
        lassign [free_window $unit_x $unit_y [dict get $mix_area $mix] $density_limit] x y density surround
        set number [format %02d $next_group($region)]
        incr next_group($region)
        set cells [add_group spare_${region}_$number $clock $x $y [group_mix $mix]]
        incr spare_count [llength $cells]
        set xs {}
        set ys {}
        foreach inst $cells {
            set box [$inst getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set group_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set group_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set distance [expr {abs($group_x - double($unit_x) / $dbu) + abs($group_y - double($unit_y) / $dbu)}]
        lappend table [list $region $number $clock $group_x $group_y [llength $cells] $members \
                           [expr {double($unit_x) / $dbu}] [expr {double($unit_y) / $dbu}] $distance $density $surround]
    }
    incr row
}

# Report
set lines [list [format "%-11s %5s %-9s %9s %8s %6s %8s %9s %8s %9s %8s %8s" \
                     region group clock x_um y_um cells served unit_x unit_y distance density around]]
set by_region {}
foreach entry $table {
    lappend lines [format "%-11s %5s %-9s %9.1f %8.1f %6d %8d %9.1f %8.1f %9.1f %8.2f %8.2f" {*}$entry]
    dict incr by_region [lindex $entry 0] [lindex $entry 5]
}
lappend lines ""
lappend lines [format "%-11s %6s %6s" region groups cells]
dict for {region cells} $by_region {
    lappend lines [format "%-11s %6d %6d" $region [llength [lsearch -all -index 0 $table $region]] $cells]
}
set ties [llength $table]
lappend lines [format "Spares: %d cells and %d ties in %d groups, %.2f%% of %d logic cells with the ties" \
                   [expr {$spare_count - $ties}] $ties [llength $table] \
                   [expr {100.0 * $spare_count / $logic_cells}] $logic_cells]
set report [open $build/reports/spares.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

save_stage 3_2_spares
