# Writes a copy of the ECO revision's database (CHECK_DB) into BROKEN_DB in
# which the first spare of the metal fix's ECO script (ECO_SCRIPT) is in use
# and the first old net that the script connects is renamed

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set spare {}
set net {}
set made {}
set file [open $::env(ECO_SCRIPT)]
while {[gets $file line] >= 0} {
    if {$spare eq "" && [regexp {findInst (spare_\S+)\]$} $line -> name]} {
        set spare [$block findInst $name]
    }
    if {[regexp {dbNet_create \$block (\S+)\]} $line -> name]} {
        dict set made [lindex $name 0] 1
    }
    if {$net eq "" && [regexp {connect \[\$block findNet (\S+)\]$} $line -> name]
        && ![dict exists $made [lindex $name 0]]} {
        set net [$block findNet [lindex $name 0]]
    }
}
close $file
if {$spare eq "" || $net eq "" || $spare eq "NULL" || $net eq "NULL"} {
    error "no spare or old net of $::env(ECO_SCRIPT) in $::env(CHECK_DB)"
}

# The spare's first input joins the net, which is then renamed
set input {}
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
        set input $iterm
        break
    }
}
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$input connect $net
puts "Broken: spare [$spare getName] has [[$input getMTerm] getName] on [$net getName]"
set name [$net getName]
$net rename ${name}_renamed
puts "Broken: net $name renamed ${name}_renamed"

write_db $::env(BROKEN_DB)
