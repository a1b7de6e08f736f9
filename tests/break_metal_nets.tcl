# Writes a copy of the metal fix's database (CHECK_DB) into BROKEN_DB with a
# met5 stripe and a via4 on one signal net, and one register moved from its
# clock leaf to another

source [file join [file dirname [info script]] .. flow lib clock_nets.tcl]
source [file join [file dirname [info script]] .. flow eco clock_networks.tcl]
source [file join [file dirname [info script]] .. flow metal tables.tcl]
read_db $::env(CHECK_DB)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_networks $block {line_clk ctrl_clk}] cells nets

# The first routed signal net by name, at the first shape of its wire
set target {}
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
        continue
    }
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
        set target $net
        break
    }
}
if {$target eq ""} {
    error "no routed signal net in $::env(CHECK_DB)"
}
set shape [lindex $shapes 0]
lassign [expr {[llength $shape] == 4 ? [lrange $shape 2 3] : [lrange $shape 1 2]}] x y
set swire [odb::dbSWire_create $target ROUTED]
odb::dbSBox_create $swire [$tech findVia M4M5_PR] $x $y STRIPE
odb::dbSBox_create $swire [$tech findLayer met5] [expr {$x - 800}] [expr {$y - 5000}] [expr {$x + 800}] [expr {$y + 5000}] STRIPE
puts [format "Broken: signal net %s has a via4 and a met5 stripe at (%.3f, %.3f)" [$target getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# The first register straight below a leaf buffer, by the buffer's name,
# on the next leaf
set leaves [lsort [lsearch -all -inline [dict keys $cells] clkbuf_leaf_*]]
set register {}
foreach name $leaves {
    foreach iterm [clock_sinks [output_net [dict get $cells $name]]] {
        set master [[$iterm getInst] getMaster]
        if {[repeater_kind $master] eq "" && ![is_clock_gate $master]} {
            set register $iterm
            break
        }
    }
    if {$register ne ""} {
        break
    }
}
set next [lindex $leaves [expr {[lsearch -exact $leaves $name] + 1}]]
if {$register eq "" || $next eq ""} {
    error "no register below a leaf buffer with another leaf after it in $::env(CHECK_DB)"
}
set from [$register getNet]
set to [output_net [dict get $cells $next]]
$register disconnect
$register connect $to
puts "Broken: register [[$register getInst] getName] moved from clock net [$from getName] to [$to getName]"

write_db $::env(BROKEN_DB)
