# Boxes of the spare cells, by region and whether a metal fix uses them,
# for the spares picture (SPARE_DB, BOXES)

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    if {![regexp {^spare_([a-z]+)_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> region kind]} {
        continue
    }

    # A spare gate is used once an input leaves its group's tie net
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            set used 1
        }
    }
    if {$kind eq "flop" || $kind eq "tie"} {
        set used 0
    }
    puts $out "spare $region $used [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
