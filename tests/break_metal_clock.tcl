# Writes a copy of the metal fix's database (CHECK_DB) into BROKEN_DB with
# one straight segment of one clock net moved by a track

source [file join [file dirname [info script]] .. flow lib clock_nets.tcl]
source [file join [file dirname [info script]] .. flow eco clock_networks.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_networks $block {line_clk ctrl_clk}] cells nets

# A wire as a list of steps, each an opcode and its values
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_RULE { lappend steps [list rule [$decoder getRule]] } \
            $odb::dbWireDecoder_POINT { lappend steps [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend steps [list point {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend steps [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_VIA { lappend steps [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_RECT { lappend steps [list rect {*}[$decoder getRect]] } \
            default { error "wire of [[$wire getNet] getName] has opcode $opcode, which this copy does not write" }
    }
    return $steps
}

# The first clock net by name with a path of one straight segment
set found {}
foreach name [lsort [dict keys $nets]] {
    set wire [[dict get $nets $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set steps [wire_steps $wire]
    for {set index 0} {$index < [llength $steps]} {incr index} {
        if {[lindex $steps $index 0] ne "path"} {
            continue
        }
        set first [expr {$index + ([lindex $steps $index+1 0] eq "rule" ? 2 : 1)}]
        set shape [lrange $steps $first $first+2]
        if {[lmap step $shape {lindex $step 0}] in {{point point path} {point point}}
            && [llength [lindex $shape 0]] == 3 && [llength [lindex $shape 1]] == 3} {
            set found [list $name $wire $steps $index $first]
            break
        }
    }
    if {[llength $found]} {
        break
    }
}
if {![llength $found]} {
    error "no clock net in $::env(CHECK_DB) has a path of one straight segment"
}
lassign $found name wire steps path index

# The segment one pitch of its layer across its direction
lassign [lindex $steps $index] - x0 y0
lassign [lindex $steps [expr {$index + 1}]] - x1 y1
set layer [lindex $steps $path 1]
set pitch [$layer getPitch]
if {$y0 == $y1} {
    set moved [list [list point $x0 [expr {$y0 + $pitch}]] [list point $x1 [expr {$y1 + $pitch}]]]
    set way north
} else {
    set moved [list [list point [expr {$x0 + $pitch}] $y0] [list point [expr {$x1 + $pitch}] $y1]]
    set way east
}
set steps [lreplace $steps $index [expr {$index + 1}] {*}$moved]

# The wire written again from its steps
set encoder [odb::dbWireEncoder]
$encoder begin $wire
for {set step 0} {$step < [llength $steps]} {incr step} {
    set values [lassign [lindex $steps $step] kind]
    switch -- $kind {
        path {
            lassign $values path_layer type
            set next [lindex $steps [expr {$step + 1}]]
            if {[lindex $next 0] eq "rule"} {
                $encoder newPath $path_layer $type [lindex $next 1]
                incr step
            } else {
                $encoder newPath $path_layer $type
            }
        }
        point { $encoder addPoint {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        via { $encoder addVia {*}$values }
        rect { $encoder addRect {*}$values }
    }
}
$encoder end
puts [format "Broken: clock net %s: %s segment (%.3f, %.3f)-(%.3f, %.3f) moved %.3f um %s" $name [$layer getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($pitch) / $dbu}] $way]

write_db $::env(BROKEN_DB)
