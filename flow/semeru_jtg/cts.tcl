# Clock trees of semeru_jtg: the line clock's trunk by hand and trees below it

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Trunk geometry
# The trunk runs along the middle of each band, which has eight columns of
# equal width. It halves at every level, and every column is two buffers
# from the pin. The south half reaches its band down the two channels beside
# PRF.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
if {$revision eq "compact"} {
    # The compact derivative's trunk feeds its middle band down the channels
    # beside PRF, and the south band further down the channels of the
    # south row. A south region is one side of the band, two buffers from
    # the pin like every other.
    set south_macros [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] u_tb*]
    set south_box [[$block findInst [lindex $south_macros 0]] getBBox]
    set south_row_bottom [$south_box yMin]
    set south_row_middle [expr {([$south_box yMin] + [$south_box yMax]) / 2}]
    set south_row_top [$south_box yMax]
    set macros [lmap inst $macros {
        if {[string match u_tb* [$inst getName]]} {
            continue
        }
        set inst
    }]
    set south_channels {}
    foreach {west east} {u_tb0 u_tb1 u_tb2 u_tb3} {
        set west_edge [[[$block findInst $west.u_macro] getBBox] xMax]
        set east_edge [[[$block findInst $east.u_macro] getBBox] xMin]
        lappend south_channels [expr {($west_edge + $east_edge) / 2}]
    }
    set south_drop_y [expr {$south_row_bottom - round(10.0 * $dbu)}]
}

# South taps of the compact derivative
# The south band's few line-clock registers lie up to 1.4 mm apart, and a
# tree over a whole half of the band took four levels of single buffers.
# With more taps along the band, each channel's node feeds the taps on its
# side, and each tap's tree spans a shorter stretch.
proc south_half {part} {
    return [expr {$part * 2 / $::south_taps}]
}
set row_bottom [[[lindex $macros 0] getBBox] yMin]
set row_top [[[lindex $macros 0] getBBox] yMax]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set north_y [expr {($row_top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $row_bottom) / 2}]
if {$revision eq "compact"} {
    set middle_y [expr {($south_row_top + $row_bottom) / 2}]
    set south_y [expr {([$core yMin] + $south_row_bottom) / 2}]
}
set prf [lsearch -exact [lmap inst $macros {$inst getName}] u_prf.u_macro]
if {$prf < 1 || $prf > [llength $macros] - 2} {
    error "u_prf.u_macro has no neighbour on each side"
}
set west_channel [expr {([[[lindex $macros [expr {$prf - 1}]] getBBox] xMax] + [[[lindex $macros $prf] getBBox] xMin]) / 2}]
set east_channel [expr {([[[lindex $macros $prf] getBBox] xMax] + [[[lindex $macros [expr {$prf + 1}]] getBBox] xMin]) / 2}]
set drop_y [expr {$row_bottom - round(10.0 * $dbu)}]
set columns 8
set column_width [expr {double([$core dx]) / $columns}]
proc column_x {index count} {
    global core
    return [expr {round([$core xMin] + ($index + 0.5) * [$core dx] / $count)}]
}

set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Line clock sinks by region
# A region is a column of the north band, or one quarter of a column of the
# south band, where the registers are densest: a region of 850 registers
# needed a level more in its tree than the rest. SRAM clock pins count where
# the pin is, so port 0's go south and port 1's north. A gate on the line
# clock serves its registers region by region, with a copy for each further
# region, and a gate behind it gets a copy of its own.
set line_net [[$block findBTerm line_clk] getNet]
proc region_of {iterm} {
    global row_middle south_y core columns column_width revision
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set position [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $column_width}]
    set column [expr {min(max(int($position), 0), $columns - 1)}]
    if {$y > $row_middle} {
        return [list north $column 0 0]
    }
    set half [expr {min(max(int(2 * ($position - $column)), 0), 1)}]
    if {$revision eq "compact"} {
        if {$y < $::south_row_middle} {
            return [list south [expr {$column * $::south_taps / $columns}] 0 0]
        }
        return [list middle $column [expr {$y > $::middle_y}] $half]
    }
    return [list south $column [expr {$y > $south_y}] $half]
}
set free_sinks {}
set gated_sinks {}
set nested_gates {}
set gates {}
foreach iterm [clock_sinks $line_net] {
    set inst [$iterm getInst]
    if {![is_clock_gate [$inst getMaster]]} {
        dict lappend free_sinks [region_of $iterm] $iterm
        continue
    }
    lappend gates $inst
    foreach load [clock_sinks [[$inst findITerm GCLK] getNet]] {
        if {[is_clock_gate [[$load getInst] getMaster]]} {
            lappend nested_gates [list [region_of $load] $inst $load]
        } else {
            dict lappend gated_sinks [list [region_of $load] $inst] $load
        }
    }
}
set region_pins $free_sinks
dict for {key sinks} $gated_sinks {
    dict lappend region_pins [lindex $key 0] {*}$sinks
}
foreach entry $nested_gates {
    foreach iterm [clock_sinks [[[[lindex $entry 2] getInst] findITerm GCLK] getNet]] {
        dict lappend region_pins [region_of $iterm] $iterm
    }
}
set regions [dict keys $region_pins]

# Trunk buffers
# Every branch of the trunk has a buffer of its own at the node that it
# leaves, so that no buffer drives more than one long wire.
index_rows
proc trunk_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    place_on_free_site $inst $x $y FIRM
    return $output
}

# The pin drives the first branches alone, which stand beside it.
set pin [[$block findBTerm line_clk] getBBox]
set root_x [$pin xCenter]
set root $line_net

# Nodes of each band by level and index
set needed {}
foreach region $regions {
    lassign $region band column row
    if {$band eq "south" && $revision eq "compact"} {
        dict set needed [list middle 1 [south_half $column]] 1
        dict set needed [list south 2 [south_half $column]] 1
        continue
    }
    dict set needed [list $band 1 [expr {$column / 4}]] 1
    dict set needed [list $band 2 [expr {$column / 2}]] 1
}
proc node_place {band level index} {
    global north_y south_y drop_y west_channel east_channel revision
    if {$revision eq "compact"} {
        if {$band eq "middle" && $level == 1} {
            return [list [expr {$index == 0 ? $west_channel : $east_channel}] $drop_y]
        }
        if {$band eq "south"} {
            return [list [lindex $::south_channels $index] $::south_drop_y]
        }
        return [list [column_x $index [expr {1 << $level}]] [expr {$band eq "north" ? $north_y : $::middle_y}]]
    }
    if {$band eq "south" && $level == 1} {
        return [list [expr {$index == 0 ? $west_channel : $east_channel}] $drop_y]
    }
    return [list [column_x $index [expr {1 << $level}]] [expr {$band eq "north" ? $north_y : $south_y}]]
}
proc node_parent {band index} {
    global revision
    if {$revision eq "compact" && $band eq "south"} {
        return [list middle 1 $index]
    }
    return [list $band 1 [expr {$index / 2}]]
}
set node_net {}
set trunk_nets {}
set bands [expr {$revision eq "compact" ? {north middle south} : {north south}}]
foreach band $bands {
    for {set level 1} {$level <= 2} {incr level} {
        for {set index 0} {$index < (1 << $level)} {incr index} {
            if {![dict exists $needed [list $band $level $index]]} {
                continue
            }
            if {$level == 1} {
                set parent_net $root
                set from [list $root_x $north_y]
            } else {
                set parent [node_parent $band $index]
                set parent_net [dict get $node_net $parent]
                set from [node_place {*}$parent]
            }
            set net [trunk_buffer clock_trunk_${band}_${level}_$index $trunk_buffer {*}$from $parent_net]
            dict set node_net [list $band $level $index] $net
            lappend trunk_nets $net
        }
    }
}
proc column_feed {region} {
    global node_net
    lassign $region band column row
    if {$band eq "south" && $::revision eq "compact"} {
        return [dict get $node_net [list south 2 [south_half $column]]]
    }
    return [dict get $node_net [list $band 2 [expr {$column / 2}]]]
}
proc column_node {region} {
    lassign $region band column row
    if {$band eq "south" && $::revision eq "compact"} {
        if {$::south_taps == 2} {
            return [node_place south 2 $column]
        }
        return [list [column_x $column $::south_taps] $::south_drop_y]
    }
    return [node_place $band 2 [expr {$column / 2}]]
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Taps
# Each region has one tap buffer at its trunk node, which drives the
# region's free registers and its gates. The regions are balanced against
# each other ahead of their taps.
set tap_inputs {}
set tree_nets {}
set tap_net {}
foreach region [lsort $regions] {
    set tap [trunk_buffer clock_tap_[join $region _] $trunk_buffer {*}[column_node $region] [column_feed $region]]
    dict set tap_net $region $tap
    lappend tap_inputs [[net_driver $tap] getInst]
    lappend tree_nets $tap
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
# Leaf clusters
# Halves a group of clock pins across its longer side until no part holds
# more than the limit, nor spans more than the span limit (half perimeter,
# in database units) if one is given.
proc leaf_clusters {iterms limit {span_limit 0}} {
    if {[llength $iterms] <= 1} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $limit && ($span_limit == 0 || $dx + $dy <= $span_limit)} {
        return [list $iterms]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set parts [expr {max(([llength $iterms] + $limit - 1) / $limit, 2)}]
    set half [expr {(($parts + 1) / 2) * [llength $iterms] / $parts}]
    return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
                [leaf_clusters [lrange $sorted $half end] $limit $span_limit]]
}


# A gate's copy takes every input of the gate but its clock.
proc gate_copy {gate name clock place} {
    global block
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin ni {CLK GCLK}} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    set output [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$name]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    [$copy findITerm CLK] connect $clock
    place_on_free_site $copy {*}$place
    return $copy
}

# The gate itself serves its first cluster, so that its name stays.
proc cluster_gate {gate clock place} {
    global gate_used
    if {![dict exists $gate_used $gate]} {
        dict set gate_used $gate 0
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $clock
        place_on_free_site $gate {*}$place
        return $gate
    }
    dict incr gate_used $gate
    set count [dict get $gate_used $gate]
    return [gate_copy $gate [$gate getName]_leaf_$count $clock $place]
}

# Gates at the leaves
# A gate with a tree behind it costs the gate and a root buffer on top of
# the tree's levels. Each cluster of gated registers gets a copy of its gate
# beside it in place of a leaf buffer, so that gated registers are as deep as
# free ones. The tree builder counts the gate's delay when it balances.
# Each copy drives its cluster's wire alone, so it takes the strongest gate,
# and its cluster is small enough for that gate to hold the clock pins'
# slew under the specification's 150 ps at the typical corner: on the first
# layout with this tree, copies that drove 15 or 16 registers over about
# 115 um gave 200 to 350 ps, and those with 7 to 10 registers within 70 um
# 100 to 130 ps.
set leaf_size 8
set leaf_span [expr {round(80.0 * $dbu)}]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate [concat $gates [lmap entry $nested_gates {[lindex $entry 2] getInst}]] {
    if {[$gate getMaster] ne $gate_master} {
        $gate swapMaster $gate_master
    }
}

# A copy whose registers lie in a fence (the SRAM capture strips) joins
# that fence, so that legalisation keeps it beside them.
proc join_fence {copy cluster} {
    set group [[[lindex $cluster 0] getInst] getGroup]
    if {$group ne "NULL" && [$copy getGroup] eq "NULL"} {
        $group addInst $copy
    }
}
set gate_used {}
set gate_cells {}
dict for {key sinks} $gated_sinks {
    lassign $key region gate
    foreach cluster [leaf_clusters $sinks $leaf_size $leaf_span] {
        set copy [cluster_gate $gate [dict get $tap_net $region] [centre_of $cluster]]
        move_loads $cluster [[$copy findITerm GCLK] getNet]
        join_fence $copy $cluster
        lappend gate_cells $copy
    }
}

# A gate behind a gate gets a copy at each cluster of its registers, and
# the outer gate a copy for each cluster of up to eight such copies, which
# it drives. Behind the generator gate, which is open in most cycles, this
# takes one open copy for every eight gated clusters in place of one each.
set inner_copies {}
foreach entry $nested_gates {
    lassign $entry load_region outer load
    set inner [$load getInst]
    set outer_net [[$outer findITerm GCLK] getNet]
    set inner_sinks [clock_sinks [[$inner findITerm GCLK] getNet]]
    foreach cluster [leaf_clusters $inner_sinks $leaf_size $leaf_span] {
        set region [region_of [lindex $cluster 0]]
        set inner_copy [cluster_gate $inner $outer_net [centre_of $cluster]]
        move_loads $cluster [[$inner_copy findITerm GCLK] getNet]
        join_fence $inner_copy $cluster
        lappend gate_cells $inner_copy
        dict lappend inner_copies [list $region $outer] [$inner_copy findITerm CLK]
    }
}
dict for {key inputs} $inner_copies {
    lassign $key region outer
    foreach cluster [leaf_clusters $inputs $leaf_size $leaf_span] {
        set outer_copy [cluster_gate $outer [dict get $tap_net $region] [centre_of $cluster]]
        move_loads $cluster [[$outer_copy findITerm GCLK] getNet]
        lappend gate_cells $outer_copy
    }
}

dict for {region sinks} $free_sinks {
    move_loads $sinks [dict get $tap_net $region]
}
puts "Clock trunk: [llength $gate_cells] gates at the leaves, for [llength $gates] gates in the netlist"
puts "Clock trunk: [llength $trunk_nets] trunk nets, [llength $tap_inputs] taps"

# The control clock's gates (the command FIFO's words) get copies at the
# leaves in the same way, so that the FIFO's registers are as deep as the
# port registers, and its tree is built on the pin's net alone.
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
foreach iterm [clock_sinks $ctrl_net] {
    set gate [$iterm getInst]
    if {![is_clock_gate [$gate getMaster]]} {
        continue
    }
    if {[$gate getMaster] ne $gate_master} {
        $gate swapMaster $gate_master
    }
    foreach cluster [leaf_clusters [clock_sinks [[$gate findITerm GCLK] getNet]] $leaf_size $leaf_span] {
        set copy [cluster_gate $gate $ctrl_net [centre_of $cluster]]
        move_loads $cluster [[$copy findITerm GCLK] getNet]
        lappend gate_cells $copy
    }
}
set tree_nets [lsort -unique $tree_nets]
lappend tree_nets $ctrl_net

# Trunk wires at twice the spacing, against crosstalk
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees below the taps
# The tree builder sizes clock gates down where their branch is early; on
# the first layout with this tree it left 55 copies at sdlclkp_1, whose
# clock pins then read up to 195 ps of slew at the typical corner. The gates
# at the leaves keep their size through it.
foreach gate $gate_cells {
    $gate setDoNotTouch 1
}
estimate_parasitics -placement
build_clock_trees 0.15 -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -sink_clustering_size 20

foreach gate $gate_cells {
    $gate setDoNotTouch 0
}

# The tree builder starts each tree with a buffer of its own. Below a tap
# buffer it only repeats the tap and costs a stage, so it goes again. Gates
# keep theirs, since they are too weak for the wire to their registers.
set repeats {}
foreach inst $tap_inputs {
    if {[is_clock_gate [$inst getMaster]]} {
        continue
    }
    set loads [clock_sinks [output_net $inst]]
    if {[llength $loads] == 1 && [repeater_kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer"} {
        lappend repeats [[[lindex $loads 0] getInst] getName]
    }
}
if {[llength $repeats]} {
    remove_buffers {*}$repeats
}
puts "Clock trunk: [llength $repeats] tree roots that repeat their tap removed"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balancing the taps
# Each tap or gate copy is delayed by pads ahead of its input until the mean
# arrival of its registers is within reach of the latest. The trunk has a
# fixed depth, and the trees below differ in depth with their register
# counts. Pads are chosen by their delay at the slow corner, refined from
# those already placed, and never reach past the target.
set reach 0.08
set pad_delay [dict create sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkdlybuf4s25_1 0.6 \
                   sky130_fd_sc_hd__clkdlybuf4s50_1 1.0]
set pads {}
set target {}
for {set round 0} {$round < 10} {incr round} {
    set arrivals {}
    foreach inst $tap_inputs {
        dict set arrivals $inst [mean_arrival $inst]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        dict for {inst arrival} $arrivals {
            puts [format "Clock trunk: %-40s mean arrival %.3f ns" [$inst getName] $arrival]
        }
    }
    set padded 0
    dict for {inst arrival} $arrivals {
        set short [expr {$target - $arrival}]
        if {$short < $reach} {
            continue
        }
        set pick {}
        dict for {master delay} $pad_delay {
            if {$delay <= $short && ($pick eq "" || $delay > [dict get $pad_delay $pick])} {
                set pick $master
            }
        }
        if {$pick eq ""} {
            continue
        }
        set location [$inst getLocation]
        set cell [insert_buffer -buffer_cell $pick -load_pins [list "[$inst getName]/[clock_input $inst]"] \
                      -buffer_name clock_pad -net_name clock_pad_net]
        if {[catch {$cell getName}]} {
            set cell [$block findInst [get_full_name $cell]]
        }
        place_on_free_site $cell {*}$location
        lappend pads $cell
        incr padded
    }
    if {$padded == 0} {
        break
    }
    estimate_parasitics -placement
    set measured {}
    foreach cell $pads {
        set name [$cell getName]
        dict lappend measured [[$cell getMaster] getName] \
            [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    dict for {master delays} $measured {
        dict set pad_delay $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}
puts [format "Clock trunk: %d cells pad the taps to a mean arrival of %.3f ns" [llength $pads] $target]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/4_1_cts.skew.rpt
report_clock_latency_summary $build/reports/4_1_cts.latency.rpt
report_cts -out_file $build/reports/4_1_cts.cts.rpt
report_stage 4_1_cts
save_stage 4_1_cts
