# ECO of semeru_jtg on the base revision's routed database: the SerDes
# outputs take the 50% budget and the marker pins move to the south edge

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $base_build/6_final.odb
read_timing_libraries
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port paths of the base under this revision's constraints, with its metal
# fill, as the final report reads the ECO
read_extraction 5_2_route.base
report_port_paths $build/reports/5_2_route.base.ports.rpt

# Fillers and metal fill, laid again after the route
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Cells as the base has them
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Setup repair of the SerDes launch paths
# The clock networks are held as they are, and no clock cell is taken for a
# data path, so that the repair sizes and buffers data paths alone. It runs
# ahead of the pin move, whose nets keep their old parasitics until they
# are routed again.
lassign [clock_networks $block $clock_ports] clock_cells clock_nets
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 1
}
dict for {name net} $clock_nets {
    $net setDoNotTouch 1
}
set_dont_use $clock_masters
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves -skip_remap
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 0
}
dict for {name net} $clock_nets {
    $net setDoNotTouch 0
}

# Marker pins
# The old shapes go first, so that each port has the one new pin.
set die [$block getDieArea]
set marker_west [expr {double([$die xMax]) / $dbu - $marker_span}]
set marker_step [expr {$marker_span / 16}]
set marker_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set bterm [$block findBTerm "marker\[$bit\]"]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    place_pin -pin_name "marker\[$bit\]" -layer $marker_layer -force_to_die_boundary \
        -location [list [expr {$marker_west + ($bit + 0.5) * $marker_step}] 0]
    lappend marker_nets [$bterm getNet]
}

# Port buffers of the markers, each beside its new pin
index_rows
foreach net $marker_nets {
    set buffer [[net_driver $net] getInst]
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set status [$buffer getPlacementStatus]
    place_on_free_site $buffer [expr {[$pin xCenter] - [[$buffer getMaster] getWidth] / 2}] [$pin yMin] $status
}

# Legal places for the new and resized cells
# Cells that the repair left alone are locked, so that only the changed ones
# move. A resized output flop, which is fixed under its pin, is freed for
# this step alone.
proc changed_cells {} {
    global before
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
}
set changed_names {}
foreach inst [changed_cells] {
    dict set changed_names [$inst getName] 1
}
set locked {}
set firm {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set was_changed [dict exists $changed_names [$inst getName]]
    if {$status eq "PLACED" && !$was_changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {$status eq "FIRM" && $was_changed} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $firm {
    $inst setPlacementStatus FIRM
}
set changed [changed_cells]
puts "ECO: [llength $changed] cells added, resized or moved"

# Wires of the nets whose pins changed or moved
set touched $marker_nets
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $touched] nets routed again"
global_connect
global_route -end_incremental

detailed_route_holding_spares -output_drc $build/reports/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_route.antenna.rpt
global_connect
check_placement -verbose
save_stage 5_2_route

# Extraction drops the router's patches, so it follows the save.
read_extraction 5_2_route
report_port_paths $build/reports/5_2_route.ports.rpt
report_stage 5_2_route
