# Holds a placed DEF of semeru_jtg to the floorplan targets

source [file join [file dirname [info script]] semeru_jtg setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {message} {
    global failures
    puts "Check: FAIL $message"
    incr failures
}
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Macros by their master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Utilization
# The starting figure counts the synthesized cells, read from the netlist,
# and the macros over the core. Where the macro row sets the width, the core
# is wider and the figure lower.
set synth_area 0.0
set netlist [open $build/synth/$design.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\S+)\s} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $netlist
set utilization [expr {100 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100 * $floorplan_utilization}]
set macro_count [expr {[llength [concat {*}[dict values $macro_rows]]] / 2}]
set band_total [tcl::mathop::+ {*}[dict values $band_heights]]
if {$revision eq "compact"} {
    set row_width [expr {4 * $macro_width + 3 * 12.0 + 2 * $least_channel + 1.0}]
    set stack_height [expr {$band_total + 2 * $macro_height}]
    set hard_wanted 3
} else {
    set row_width [expr {7 * $macro_width + 4 * 12.0 + 4 * $least_channel + 1.0}]
    set stack_height [expr {$band_total + $macro_height}]
    set hard_wanted 4
}
set row_limited [expr {$core_width <= $row_width}]
if {$row_limited} {
    if {$utilization > $target + 0.5} {
        fail [format "utilization %.1f%% over %.0f%% with the width set by the macro row" $utilization $target]
    }
} elseif {abs($utilization - $target) > 0.5} {
    fail [format "utilization %.1f%%, not %.0f%%" $utilization $target]
}

# Outline aspect, 5:1 or the derivative's 2:1
# The target is written here, not read from the flow's settings, so that a
# wrong setting fails. The core leaves it only where the stack of bands and
# macros is taller than the core at the target, and is then as tall as the
# stack, within 1%.
set aspect_target [expr {$revision eq "compact" ? 2.0 : 5.0}]
set aspect [expr {$core_width / $core_height}]
if {$core_width / $aspect_target >= $stack_height} {
    if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
        fail [format "core %.2f x %.2f um is %.3f:1, not %.0f:1" $core_width $core_height $aspect $aspect_target]
    }
} elseif {abs($core_height - $stack_height) > 0.01 * $stack_height} {
    fail [format "core %.2f x %.2f um is %.3f:1, and not as tall as the stack of %.2f um" \
        $core_width $core_height $aspect $stack_height]
}
puts [format "Check: utilization %.1f%% at the start, core %.2f x %.2f um (%.3f:1)" \
    $utilization $core_width $core_height $aspect]

# Macro rows: order, orientation, grid, overlaps
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros, not $macro_count"
}
foreach {row row_order} $macro_rows {
    set placed {}
    foreach inst $macros {
        regsub {[./][^./]+$} [$inst getName] {} wrapper
        if {[dict exists $row_order $wrapper]} {
            lappend placed [list [[$inst getBBox] xMin] $inst]
        }
    }
    set placed [lsort -integer -index 0 $placed]
    set previous_east [$core xMin]
    set row_y {}
    foreach {wrapper orientation} $row_order entry $placed {
        if {$entry eq ""} {
            fail "no macro of $wrapper in the $row row"
            break
        }
        set inst [lindex $entry 1]
        set name [$inst getName]
        set box [$inst getBBox]
        if {![string match $wrapper\[./\]* $name]} {
            fail "$name stands where $wrapper belongs"
        }
        if {[$inst getOrient] ne $orientation} {
            fail "$name is [$inst getOrient], not $orientation"
        }
        if {![$inst isFixed]} {
            fail "$name is not fixed"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            fail "$name is off the manufacturing grid"
        }
        if {[$box xMin] < $previous_east || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name overlaps its neighbour or leaves the core"
        }
        if {$row_y ne "" && [$box yMin] != $row_y} {
            fail "$name is out of line with the $row row"
        }
        set row_y [$box yMin]
        set previous_east [$box xMax]
        set above_grid [expr {fmod([microns [$box yMax]], 6.9)}]
        if {$above_grid < 0.8 || $above_grid > 1.5} {
            fail [format "%s: top edge %.3f um above a multiple of 6.9 um" $name $above_grid]
        }
    }
    if {$previous_east > [$core xMax]} {
        fail "the $row macro row leaves the core"
    }
}

# Keep-outs: hard in the gaps, soft over the channels
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        incr hard
    }
}
if {$hard < $hard_wanted || $soft < 4} {
    fail "$hard hard and $soft soft placement blockages, not $hard_wanted and 4"
}
set gap_limit [expr {round(25.0 * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $gap_limit} {
        fail "row [$row getName] is a sliver in a gap"
    }
}

# Pins by edge
# The ECO revision moves the marker pins to the south edge's east 400 um
# (MARKER_EDGE=south), where the compact derivative has them too.
set marker_edge [expr {$revision eq "compact" ? "south" : "east"}]
if {[info exists ::env(MARKER_EDGE)]} {
    set marker_edge $::env(MARKER_EDGE)
}
set die_east [$die xMax]
set die_north [$die yMax]
set east_reach [expr {$die_east - round(400.0 * $dbu)}]
set centre [expr {$die_east / 2}]
set serdes_west -1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == 0} {
        set side west
    } elseif {[$box xMax] == $die_east} {
        set side east
    } elseif {[$box yMin] == 0} {
        set side south
    } elseif {[$box yMax] == $die_north} {
        set side north
    } else {
        set side inside
    }
    switch -glob $name {
        serdes_data* - serdes_interp* - line_clk { set wanted north }
        cfg_* - ctrl_clk { set wanted south }
        marker* { set wanted $marker_edge }
        default { set wanted west }
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side side, not $wanted"
    }
    if {[string match cfg_* $name] || $name eq "ctrl_clk"} {
        if {[$box xMax] > $east_reach} {
            fail "pin $name lies in the south edge's east 400 um"
        }
    }
    if {[string match marker* $name] && $marker_edge eq "south" && [$box xMin] < $east_reach} {
        fail "pin $name lies west of the south edge's east 400 um"
    }
    if {[string match serdes_interp* $name] || $name eq "line_clk"} {
        if {abs([$box xCenter] - $centre) > round(50.0 * $dbu)} {
            fail "pin $name is not at the centre of the north edge"
        }
    }
    if {$name eq "serdes_data\[0\]"} {
        set serdes_west [$box xMin]
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                fail "pin $name lies above $top_signal_layer"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match serdes_data* [$bterm getName]] && [[$bterm getBBox] xMin] < $serdes_west} {
        fail "serdes_data\[0\] is not the westmost SerDes pin"
        break
    }
}

# Routing layers of the flow
if {[lindex [split $signal_layers -] end] ne $top_signal_layer || [lindex [split $clock_layers -] end] ne $top_signal_layer} {
    fail "the flow routes above $top_signal_layer"
}
# Wires are read through a decoder, since a routed layout (the ECO
# revision's) has them and dbWire gives no shapes.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed above $top_signal_layer"
            break
        }
    }
}

# Supply pins, placement and grid
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    fail "[llength $open_supplies] supply pins join no net, such as [lrange $open_supplies 0 4]"
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

if {$failures} {
    puts "Check: $failures floorplan faults in $::env(CHECK_DEF)"
    exit 1
}
puts "Check: floorplan targets met in $::env(CHECK_DEF)"
