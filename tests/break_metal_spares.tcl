# Writes a copy of the metal fix's database (CHECK_DB) into BROKEN_DB with
# one used spare moved by a site and one other cell resized

source [file join [file dirname [info script]] .. flow metal tables.tcl]
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# The first spare gate by name in use
# Spare flip-flops sit in the scan chains, so they never look idle.
set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set spare {}
foreach name $names {
    set inst [$block findInst $name]
    if {[llength [spare_parts $name]] && ![is_tie [$inst getMaster]] && ![string match *_flop_* $name]
        && ![spare_idle $inst]} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    error "no spare in use in $::env(CHECK_DB)"
}
set status [$spare getPlacementStatus]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + [[[$spare getMaster] getSite] getWidth]}] $y
$spare setPlacementStatus $status
puts "Broken: used spare [$spare getName] moved one site east"

# The first other cell by name with a drive strength of 1 and a size 2 of
# the same pins
set resized {}
foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [llength [spare_parts $name]]
        || ![regexp {^(.*)_1$} [$master getName] -> family]} {
        continue
    }
    set larger [$db findMaster ${family}_2]
    if {$larger ne "NULL" && [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
                              eq [lsort [lmap mterm [$larger getMTerms] {$mterm getName}]]} {
        $inst swapMaster $larger
        set resized $inst
        break
    }
}
if {$resized eq ""} {
    error "no cell to resize in $::env(CHECK_DB)"
}
puts "Broken: [$resized getName] is ${family}_2, not ${family}_1"

write_db $::env(BROKEN_DB)
