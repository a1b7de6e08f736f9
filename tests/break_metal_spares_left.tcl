# Writes a copy of the metal fix's database (CHECK_DB) into BROKEN_DB
# without its spare cells

source [file join [file dirname [info script]] .. flow metal tables.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[llength [spare_parts [$inst getName]]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no spare cells in $::env(CHECK_DB)"
}
puts "Broken: $removed spare cells removed"

write_db $::env(BROKEN_DB)
