# Writes a copy of the ECO database (CHECK_DB) into BROKEN_DB with one SRAM
# (master SRAM_MASTER) moved 5 um east and another flipped about the x axis
# in its place

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first two SRAMs by name
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set srams {}
if {$master ne "NULL"} {
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            dict set srams [$inst getName] $inst
        }
    }
}
if {[dict size $srams] < 2} {
    error "fewer than two SRAMs in $::env(CHECK_DB)"
}
lassign [lsort [dict keys $srams]] first second

# Both are fixed, so each is placed for the change and fixed again
set inst [dict get $srams $first]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 5 * $dbu}] $y
$inst setPlacementStatus $status
puts "Broken: SRAM $first moved 5 um east"

set inst [dict get $srams $second]
set orient [$inst getOrient]
set flipped [dict get {R0 MX MX R0 MY R180 R180 MY R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setOrient $flipped
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "Broken: SRAM $second is $flipped, not $orient"

write_db $::env(BROKEN_DB)
