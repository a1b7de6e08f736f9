# Floorplan of semeru_jtg: outline, macro row, blockages, pins, rows and taps

source [file join [file dirname [info script]] setup.tcl]
read_netlist $build/synth/$design.v

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}
proc on_grid {microns step} {
    return [expr {round($microns / $step) * $step}]
}

# Areas from the netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Macro rows, west to east
set row_order [concat {*}[dict values $macro_rows]]
foreach inst $macros {
    regsub {[./][^./]+$} [$inst getName] {} wrapper
    set macro_of($wrapper) $inst
}
if {[llength $macros] != [llength $row_order] / 2} {
    error "expected [expr {[llength $row_order] / 2}] instances of $sram_master, found [llength $macros]"
}

# Gaps between macros
# The end gaps and the back-to-back pairs carry only tie-offs and a few side
# pins; the four channels carry the active side pins and all traffic across
# the row.
set end_gap 12.0
set narrow_gap 12.0
set south_band [dict get $band_heights south]
set north_band [dict get $band_heights north]

# Outline from the starting utilization and aspect ratio
# The base revision's is a 5:1 strip, the compact derivative's 2:1. Where
# the outline is narrower than the widest macro row needs, the row sets it.
set utilization $floorplan_utilization
set aspect $floorplan_aspect
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($aspect * $core_area)}]
if {$revision eq "compact"} {
    set row_width [expr {4 * $macro_width + 2 * $end_gap + $narrow_gap + 2 * $least_channel}]
    set stack_height [expr {[tcl::mathop::+ {*}[dict values $band_heights]] + 2 * $macro_height}]
} else {
    set row_width [expr {7 * $macro_width + 2 * $end_gap + 2 * $narrow_gap + 4 * $least_channel}]
    set stack_height [expr {$south_band + $macro_height + $north_band}]
}
if {$core_width < $row_width} {
    set core_width $row_width
}
set core_height [expr {max($core_width / $aspect, $stack_height)}]
if {[info exists floorplan_core]} {
    lassign $floorplan_core core_width core_height
}

set site_width 0.46
set row_height 2.72
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {$revision eq "compact"} {
    set channel [expr {($core_width - 4 * $macro_width - 2 * $end_gap - $narrow_gap) / 2}]
} else {
    set channel [expr {($core_width - 7 * $macro_width - 2 * $end_gap - 2 * $narrow_gap) / 4}]
}

# Die margins of whole sites and rows, so that nothing snaps
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%%, channels %.2f um" \
          $core_width $core_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$revision eq "compact"} {
    # Macro rows
    # The bands share the height beyond the two rows in the ratio of their
    # planned heights, and each row's top edge sits 1.0 um above a multiple of
    # 6.9 um, where such rows routed. The south row fills the width, the north
    # row stands centred with PRF under the clock pin.
    set band_total [tcl::mathop::+ {*}[dict values $band_heights]]
    set free_height [expr {$core_height - 2 * $macro_height}]
    set south_band [expr {$free_height * [dict get $band_heights south] / $band_total}]
    set north_band [expr {$free_height * [dict get $band_heights north] / $band_total}]
    set south_top [expr {$margin_y + $south_band + $macro_height}]
    set south_top [expr {floor(($south_top - 1.0) / 6.9) * 6.9 + 1.0}]
    set north_top [expr {$margin_y + $core_height - $north_band}]
    set north_top [expr {floor(($north_top - 1.0) / 6.9) * 6.9 + 1.0}]
    set row_y(south) [on_grid [expr {$south_top - $macro_height}] 0.005]
    set row_y(north) [on_grid [expr {$north_top - $macro_height}] 0.005]
    set gaps(south) [list $channel $narrow_gap $channel]
    if {$north_row_ends eq "flush"} {
        set north_channel [expr {($core_width - 3 * $macro_width - 2 * $end_gap) / 2}]
    }
    set gaps(north) [list $north_channel $north_channel]
    set row_start(south) [expr {$margin_x + $end_gap}]
    set row_start(north) [expr {$die_width / 2 - 1.5 * $macro_width - $north_channel}]

    foreach {row wrappers} $macro_rows {
        set x $row_start($row)
        set index 0
        foreach {wrapper orientation} $wrappers {
            if {![info exists macro_of($wrapper)]} {
                error "no $sram_master inside $wrapper"
            }
            set inst $macro_of($wrapper)
            place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.005] $row_y($row)] \
                -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            set macro_x($wrapper) [on_grid $x 0.005]
            set x [expr {$x + $macro_width}]
            if {$index < [llength $gaps($row)]} {
                set x [expr {$x + [lindex $gaps($row) $index]}]
            }
            incr index
        }
    }
    puts [format "Floorplan: south row at %.3f um, north row at %.3f um, middle band %.1f um" \
              $row_y(south) $row_y(north) [expr {$row_y(north) - $row_y(south) - $macro_height}]]

    # Blockages
    # Hard ones keep cells out of the south row's end gaps and the TB1-TB2 gap,
    # which have no rows. Soft ones over the four channels and their mouths keep
    # them for the traffic between the bands.
    set mouth 20.0
    set bottom $row_y(south)
    set top [expr {$row_y(south) + $macro_height}]
    set hard_gaps [list \
        $margin_x $macro_x(u_tb0) \
        [expr {$macro_x(u_tb1) + $macro_width}] $macro_x(u_tb2) \
        [expr {$macro_x(u_tb3) + $macro_width}] [expr {$margin_x + $core_width}]]
    foreach {x0 x1} $hard_gaps {
        odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $bottom] [to_dbu $x1] [to_dbu $top]
    }
    set channels [list \
        south [expr {$macro_x(u_tb0) + $macro_width}] $macro_x(u_tb1) \
        south [expr {$macro_x(u_tb2) + $macro_width}] $macro_x(u_tb3)]
    if {$north_row_ends ne "flush"} {
        lappend channels \
            north [expr {$macro_x(u_epa) + $macro_width}] $macro_x(u_prf) \
            north [expr {$macro_x(u_prf) + $macro_width}] $macro_x(u_epb)
    }
    foreach {row x0 x1} $channels {
        set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$row_y($row) - $mouth}]] \
                          [to_dbu $x1] [to_dbu [expr {$row_y($row) + $macro_height + $mouth}]]]
        $blockage setSoft
    }
} else {
    # Macro row height
    # The bands share the height beyond the row as 430 to 130. A macro's top edge
    # sits 1.0 um above a multiple of 6.9 um, where such rows routed.
    set south_band [expr {($core_height - $macro_height) * $south_band / ($south_band + $north_band)}]
    set macro_top [expr {$margin_y + $south_band + $macro_height}]
    set macro_top [expr {floor(($macro_top - 1.0) / 6.9) * 6.9 + 1.0}]
    set macro_y [on_grid [expr {$macro_top - $macro_height}] 0.005]

    # Macro placement
    set gaps [list $narrow_gap $channel $channel $channel $channel $narrow_gap]
    set x [expr {$margin_x + $end_gap}]
    set index 0
    foreach {wrapper orientation} $row_order {
        if {![info exists macro_of($wrapper)]} {
            error "no $sram_master inside $wrapper"
        }
        set inst $macro_of($wrapper)
        place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.005] $macro_y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set macro_x($wrapper) [on_grid $x 0.005]
        set x [expr {$x + $macro_width}]
        if {$index < [llength $gaps]} {
            set x [expr {$x + [lindex $gaps $index]}]
        }
        incr index
    }

    # Blockages
    # Hard ones keep cells out of the end gaps and the back-to-back gaps, which
    # have no rows. Soft ones over the channels and their mouths stop the global
    # placer from filling them, which overflowed global routing.
    set row_bottom $macro_y
    set row_top [expr {$macro_y + $macro_height}]
    set mouth 20.0
    set hard_gaps [list \
        $margin_x $macro_x(u_tb0) \
        [expr {$macro_x(u_tb0) + $macro_width}] $macro_x(u_tb1) \
        [expr {$macro_x(u_tb2) + $macro_width}] $macro_x(u_tb3) \
        [expr {$macro_x(u_tb3) + $macro_width}] [expr {$margin_x + $core_width}]]
    foreach {x0 x1} $hard_gaps {
        odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $row_bottom] [to_dbu $x1] [to_dbu $row_top]
    }
    set channels [list \
        [expr {$macro_x(u_tb1) + $macro_width}] $macro_x(u_epa) \
        [expr {$macro_x(u_epa) + $macro_width}] $macro_x(u_prf) \
        [expr {$macro_x(u_prf) + $macro_width}] $macro_x(u_epb) \
        [expr {$macro_x(u_epb) + $macro_width}] $macro_x(u_tb2)]
    foreach {x0 x1} $channels {
        set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$row_bottom - $mouth}]] \
                          [to_dbu $x1] [to_dbu [expr {$row_top + $mouth}]]]
        $blockage setSoft
    }
}

# Rows and taps
# Row pieces left in the 12 um gaps would get no tap, so they go.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [to_dbu [expr {$narrow_gap + 10}]]} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $halo -halo_width_y $halo

# Pins
proc place_pin_line {names layer x0 y0 x1 y1} {
    set count [llength $names]
    set step_x [expr {($x1 - $x0) / $count}]
    set step_y [expr {($y1 - $y0) / $count}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
            -location [list [expr {$x0 + ($index + 0.5) * $step_x}] [expr {$y0 + ($index + 0.5) * $step_y}]]
        incr index
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North: SerDes words over the macro row, bit 0 west; code and clock at the centre
# The compact derivative spreads them over the whole north band.
if {$revision eq "compact"} {
    set row_west $margin_x
    set row_east [expr {$margin_x + $core_width}]
} else {
    set row_west $macro_x(u_tb0)
    set row_east [expr {$macro_x(u_tb3) + $macro_width}]
}
place_pin_line [bus serdes_data 128] met2 $row_west $die_height $row_east $die_height
set centre [expr {$die_width / 2}]
set centre_pins [concat [bus serdes_interp 6] line_clk]
set half_span [expr {[llength $centre_pins] * 2.3 / 2}]
place_pin_line $centre_pins met2 [expr {$centre - $half_span}] $die_height \
    [expr {$centre + $half_span}] $die_height

# South: configuration streams and their clock, west of centre
# In the compact derivative they stand under the TB0-TB1 channel, through
# which the configuration port reaches the FIFOs' line-clock halves.
set south_pins [concat [bus cfg_in_data 32] cfg_in_valid cfg_in_ready ctrl_clk \
                    [bus cfg_out_data 32] cfg_out_valid cfg_out_ready]
if {$revision eq "compact"} {
    set channel_centre [expr {$macro_x(u_tb0) + $macro_width + $channel / 2}]
    set south_start [expr {$channel_centre - 2.5 * [llength $south_pins]}]
} else {
    set south_start [expr {0.30 * $die_width}]
}
place_pin_line $south_pins met2 $south_start 0 [expr {$south_start + 5.0 * [llength $south_pins]}] 0
if {$south_start + 5.0 * [llength $south_pins] > $die_width - 400.0} {
    error "south pins reach into the east 400 um"
}

# Markers and west pins
# The base revision has the markers on the east edge at the south band's
# height; the compact derivative has them where the ECO revision put them,
# on the south edge's east 400 um. Resets and test pins stand on the west
# edge beside the band that holds most of the logic.
set west_pins [concat line_rst_n ctrl_rst_n scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
if {$revision eq "compact"} {
    set marker_span 400.0
    place_pin_line [bus marker 16] met2 [expr {$die_width - $marker_span}] 0 $die_width 0
    lassign $west_pin_span span_bottom span_top
    place_pin_line $west_pins met3 0 $span_bottom 0 $span_top
} else {
    set band_top [expr {$margin_y + $south_band}]
    place_pin_line [bus marker 16] met3 $die_width $margin_y $die_width $band_top
    place_pin_line $west_pins met3 0 $margin_y 0 $band_top
}

report_design_area
save_stage 2_1_floorplan
