# Writes a copy of the ECO database (CHECK_DB) into BROKEN_DB with one
# instance in 25 moved by a site, fillers, taps and fixed cells aside

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set count 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[incr count] % 25 == 0 && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 460}] $y
        incr moved
    }
}
puts "Broken: $moved of $count instances moved by one site"

write_db $::env(BROKEN_DB)
