# Power grid of semeru_jtg

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_2_scan

# Supply connections, the SRAMs' vccd1 and vssd1 included
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Macro row geometry, as the floorplan left it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set met4_width 1.6
set met4_spacing 15.0
if {$revision eq "compact"} {
    # Straps
    # The two rows' channels stand at unrelated places, so the pitch is the
    # widest one at which every channel holds a whole VPWR and VGND pair,
    # 2 um clear of its macros, for the rows inside it.
    set macro_west {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            regsub {[./][^./]+$} [$inst getName] {} wrapper
            dict set macro_west $wrapper [expr {double([[$inst getBBox] xMin]) / $dbu}]
            set macro_width [expr {double([[$inst getBBox] getDX]) / $dbu}]
        }
    }
    set channels {}
    foreach {west east} {u_tb0 u_tb1 u_tb2 u_tb3 u_epa u_prf u_prf u_epb} {
        lappend channels [expr {[dict get $macro_west $west] + $macro_width - $core_west + 2.0}] \
            [expr {[dict get $macro_west $east] - $core_west - 2.0}]
    }
    set pair [expr {2 * $met4_width + $met4_spacing}]
    set met4_pitch {}
    for {set pitch 110.4} {$pitch >= 40.0 && $met4_pitch eq ""} {set pitch [expr {$pitch - 0.46}]} {
        for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.46}]} {
            set fits 1
            foreach {x0 x1} $channels {
                set first [expr {ceil(($x0 - $offset) / $pitch) * $pitch + $offset}]
                if {$first + $pair > $x1} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set met4_pitch [expr {round($pitch / 0.005) * 0.005}]
                set met4_offset [expr {round($offset / 0.005) * 0.005}]
                break
            }
        }
    }
    if {$met4_pitch eq ""} {
        error "no met4 strap pitch puts a pair in every channel"
    }
    puts [format "Power: met4 pairs at a pitch of %.3f um, offset %.3f um" $met4_pitch $met4_offset]
} else {
    set macro_west {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend macro_west [expr {double([[$inst getBBox] xMin]) / $dbu}]
            set macro_width [expr {double([[$inst getBBox] getDX]) / $dbu}]
        }
    }
    set macro_west [lsort -real $macro_west]
    set channel_west [expr {[lindex $macro_west 1] + $macro_width}]
    set channel [expr {[lindex $macro_west 2] - $channel_west}]

    # Straps
    # The met4 straps come in VPWR and VGND pairs. Their pitch divides a macro
    # plus a channel evenly, so that every channel holds one pair for its rows.
    # The two straps of a pair stand 15 um apart, in different routing cells:
    # 5 um apart, both via stacks fell into one cell, which then overflowed on
    # met1 in the south band.
    set met4_pitch [expr {round(($macro_width + $channel) / 7 / 0.005) * 0.005}]
    set pair_offset [expr {$channel_west + ($channel - 2 * $met4_width - $met4_spacing) / 2}]
    set met4_offset [expr {fmod($pair_offset - $core_west, $met4_pitch)}]
}

# The met5 straps carry the whole block's current to the east and west edges,
# where the chip's grid feeds them; the sizing is in the integration notes.
set met5_width 6.0
set met5_pitch 100.0
set met5_offset 20.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
    -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width \
    -spacing [expr {$met5_pitch / 2 - $met5_width}] -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings, reached by via4 from the met5 straps only
define_pdn_grid -name sram -macro -cells $sram_master -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage 2_3_power
