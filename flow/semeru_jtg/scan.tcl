# Scan flops in place of every flop of semeru_jtg, chains not yet stitched

source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop takes its scan twin (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1),
# as a new instance under the old name, since odb swaps only masters with the
# same pins. Until the chains are stitched, SCE joins scan_en and SCD holds
# the flop's own output, so shift keeps the state.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> flop]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable

    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL" && [$scan_flop findITerm Q_N] ne "NULL"} {
        set output [$scan_flop findITerm Q_N]
    }
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block $name.hold]
        $output connect $output_net
    }
    [$scan_flop findITerm SCD] connect $output_net
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# Test enable of the inferred clock gates
# Synthesis ties SCE of the gates that it infers to 0. They take the net of
# the RTL's own gates instead, so the scan enable opens every gate alike.
set test_enable NULL
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match u_gen_gate* [$inst getName]]} {
        set test_enable [[$inst findITerm SCE] getNet]
    }
}
if {$test_enable eq "NULL"} {
    error "no clock gate under u_gen_gate"
}
set rewired 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $test_enable} {
        continue
    }
    $enable disconnect
    $enable connect $test_enable
    incr rewired
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {[[$tie getMaster] getName] eq $tie_master && !$used} {
            odb::dbInst_destroy $tie
        }
    }
}
puts "Scan: $rewired inferred clock gates joined to [$test_enable getName]"

save_stage 2_2_scan
