# Writes a copy of a routed database (CHECK_DB) into BROKEN_DB with a met1
# wire of a new net over the output pin of the first free spare NAND2

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set met1 [[[ord::get_db] getTech] findLayer met1]

set target {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^spare_[a-z]+_[0-9]+_nand2_[0-9]+$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no free spare NAND2 in $::env(CHECK_DB)"
}

# The wire covers the pin with 0.3 um to spare on each side.
set box [[$target findITerm Y] getBBox]
set margin [expr {round(0.3 * [$block getDefUnits])}]
set net [odb::dbNet_create $block broken_access_wire]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $met1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
write_db $::env(BROKEN_DB)
puts "Broken: a met1 wire over [$target getName]/Y"
