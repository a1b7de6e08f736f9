# Output flip-flops of semeru_jtg placed by hand before global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_3_power

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# The flip-flop behind an output port, through any buffers
proc port_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            return $inst
        }
        if {[repeater_kind [$inst getMaster]] ne "buffer"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no flip-flop drives $port"
}

proc bus_ports {name} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend ports [list $bit [$bterm getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

index_rows

# SerDes flops under their pins
# Each output flop sits in the top rows straight below its pin, so the ECO
# revision's tighter budget is spent on the buffer and the short drop alone.
# The interpolator pins stand 2.3 um apart, so their flops take a row each.
# All of them are FIRM, which the placers leave where they are.
set pinned 0
foreach port [concat [bus_ports serdes_data] [bus_ports serdes_interp]] {
    set flop [port_flop $port]
    set pin [[$block findBTerm $port] getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {[$pin xCenter] - $width / 2}]
    set y [expr {[$core yMax] - $row_pitch}]
    place_on_free_site $flop $x $y FIRM
    incr pinned
}
puts "IO flops: $pinned SerDes flops under their pins"

# Marker flops at the south-east corner
# They stand in a block of two columns in the corner's bottom rows, within
# reach of the east-edge pins of this revision and of the south-edge pins
# that the ECO revision moves them to.
set marker_flops [lmap port [bus_ports marker] {port_flop $port}]
set index 0
foreach flop $marker_flops {
    set width [[$flop getMaster] getWidth]
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {[$core xMax] - ($column + 1) * ($width + round(2.0 * $dbu))}]
    set y [expr {[$core yMin] + $row * $row_pitch}]
    place_on_free_site $flop $x $y FIRM
    incr index
}
puts "IO flops: [llength $marker_flops] marker flops at the south-east corner"

save_stage 2_4_io_flops
