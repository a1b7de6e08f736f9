# Holds the LEF abstract of semeru_jtg to the final DEF and to its revision's pin edges

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
set variant $::env(VARIANT)
foreach lef $lef_files {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)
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

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "Check: FAIL $::env(VIEW_LEF) holds no macro $design"
    exit 1
}

# Outline
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
    fail [format "macro SIZE %.3f BY %.3f differs from the die, %.3f x %.3f um" \
        [microns $width] [microns $height] [microns [$die dx]] [microns [$die dy]]]
}
if {[$master getType] ne "BLOCK"} {
    fail "macro class is [$master getType], not BLOCK"
}
puts [format "Check: macro %.3f x %.3f um, die %.3f x %.3f um" \
    [microns $width] [microns $height] [microns [$die dx]] [microns [$die dy]]]

# Shapes of each pin, "layer xmin ymin xmax ymax" from the die's corner
proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -unique $shapes]
}
proc def_shapes {bterm} {
    global die
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort -unique $shapes]
}

# Pins against the DEF
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
}
set def_pins [dict create]
foreach bterm [$block getBTerms] {
    dict set def_pins [$bterm getName] $bterm
}
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name of the DEF is missing from the LEF"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        fail "pin $name of the LEF is not in the DEF"
    }
}
dict for {name mterm} $lef_pins {
    if {![dict exists $def_pins $name]} {
        continue
    }
    set bterm [dict get $def_pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the DEF"
    }
    set lef [lef_shapes $mterm]
    set def [def_shapes $bterm]
    if {![llength $lef]} {
        fail "pin $name has no shape in the LEF"
    } elseif {$lef ne $def} {
        set first [lindex $lef 0]
        set other [lindex $def 0]
        fail [format "pin %s differs: LEF %s at (%.3f %.3f), DEF %s at (%.3f %.3f), %d and %d shapes" $name \
            [lindex $first 0] [microns [lindex $first 1]] [microns [lindex $first 2]] \
            [lindex $other 0] [microns [lindex $other 1]] [microns [lindex $other 2]] [llength $lef] [llength $def]]
    }
}

# Pin edges
# The ECO revision moves the marker bus to the south edge's east 400 um, and
# the metal fix keeps it there, where the compact derivative has it too.
set east_reach [expr {$width - round(400.0 * $dbu)}]
set centre [expr {$width / 2}]
set placed [dict create]
dict for {name mterm} $lef_pins {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [lef_shapes $mterm]
    if {![llength $shapes]} {
        continue
    }
    lassign [lindex $shapes 0] layer xmin ymin xmax ymax
    if {$xmin == 0} {
        set side west
    } elseif {$xmax == $width} {
        set side east
    } elseif {$ymin == 0} {
        set side south
    } elseif {$ymax == $height} {
        set side north
    } else {
        set side inside
    }
    switch -glob $name {
        serdes_data* - serdes_interp* - line_clk { set wanted north }
        cfg_* - ctrl_clk { set wanted south }
        marker* { set wanted [expr {$variant in {eco metal compact} ? "south" : "east"}] }
        default { set wanted west }
    }
    if {$side eq "inside"} {
        fail "pin $name touches no edge of the macro, not the $wanted edge"
    } elseif {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
    }
    if {([string match cfg_* $name] || $name eq "ctrl_clk") && $xmax > $east_reach} {
        fail [format "pin %s lies in the south edge's east 400 um (x %.2f um)" $name [microns $xmin]]
    }
    if {$variant in {eco metal compact} && [string match marker* $name] && $xmin < $east_reach} {
        fail [format "pin %s lies west of the south edge's east 400 um (x %.2f um)" $name [microns $xmin]]
    }
    if {([string match serdes_interp* $name] || $name eq "line_clk") && abs(($xmin + $xmax) / 2 - $centre) > round(50.0 * $dbu)} {
        fail [format "pin %s is not at the north edge's centre (x %.2f um)" $name [microns $xmin]]
    }
    dict lappend placed $side $name
}
set serdes {}
dict for {name mterm} $lef_pins {
    if {[regexp {^serdes_data\[(\d+)\]$} $name -> bit]} {
        lappend serdes [list [lindex [lef_shapes $mterm] 0 1] $bit]
    }
}
if {[llength $serdes] != 128 || [lindex [lsort -integer -index 0 $serdes] 0 1] != 0} {
    fail "serdes_data\[0\] is not the westmost of 128 SerDes pins"
}
foreach side {north south east west} {
    set names [expr {[dict exists $placed $side] ? [dict get $placed $side] : {}}]
    puts "Check: [llength $names] pins on the $side edge"
}

# Supply pins: met5 straps across the whole width
foreach {net type} [list $power_net POWER $ground_net GROUND] {
    if {![dict exists $lef_pins $net]} {
        fail "no supply pin $net in the LEF"
        continue
    }
    set mterm [dict get $lef_pins $net]
    if {[$mterm getSigType] ne $type} {
        fail "supply pin $net is [$mterm getSigType], not $type"
    }
    set straps 0
    foreach shape [lef_shapes $mterm] {
        lassign $shape layer xmin ymin xmax ymax
        if {$layer ne "met5"} {
            fail "supply pin $net has a shape on $layer"
        } elseif {$xmin == 0 && $xmax == $width} {
            incr straps
        }
    }
    if {!$straps} {
        fail "supply pin $net has no met5 strap across the width"
    }
    puts "Check: supply pin $net, $straps met5 straps across the width"
}

if {$failures} {
    puts "Check: $failures faults in $::env(VIEW_LEF) against $::env(CHECK_DEF)"
    exit 1
}
puts "Check: [dict size $lef_pins] pins of $::env(VIEW_LEF) match $::env(CHECK_DEF) and the $variant edges"
