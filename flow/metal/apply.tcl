# Metal fix: the committed ECO script applied to the ECO revision's final
# database. No cell is added, moved or resized; only connections change.

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
source [file join [file dirname [info script]] tables.tcl]

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set script_file $::env(ECO_SCRIPT)

# Commands of the script
# The search writes a few plain odb forms and nothing else, so a line of any
# other form fails here before the database is touched.
set forms {
    block      {^set block \[ord::get_db_block\]$}
    inst       {^set inst \[\$block findInst (\S+)\]$}
    keep_inst  {^\$inst setDoNotTouch 0$}
    keep_net   {^\[\$block findNet (\S+)\] setDoNotTouch 0$}
    disconnect {^\[\$inst findITerm (\w+)\] disconnect$}
    connect    {^\[\$inst findITerm (\w+)\] connect \[\$block findNet (\S+)\]$}
    create     {^\[odb::dbNet_create \$block (\S+)\] setSigType SIGNAL$}
}
set commands {}
set number 0
set file [open $script_file]
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set form {}
    dict for {name pattern} $forms {
        set words [regexp -inline $pattern $line]
        if {[llength $words]} {
            set form $name
            break
        }
    }
    if {$form eq ""} {
        puts "Fix: FAIL line $number of $script_file is no command that the stage applies: $line"
        exit 1
    }
    lappend commands [list $number $form {*}[lmap word [lrange $words 1 end] {lindex $word 0}]]
}
close $file
if {![llength $commands] || [lindex $commands 0 1] ne "block"} {
    puts "Fix: FAIL $script_file does not begin by naming the block"
    exit 1
}

# What the script names, checked on the ECO database
# Every instance and pin must be there, every spare free, every net that
# the script reads there or made by it before, and no net that it makes
# may be there already. Each problem is listed before the stage stops.
set insts {}
set spares {}
set made {}
set problems {}
set inst_name {}
proc net_known {name made} {
    return [expr {[$::block findNet $name] ne "NULL" || [dict exists $made $name]}]
}
foreach command $commands {
    lassign $command number form first second
    set where "line $number of $script_file"
    switch -- $form {
        inst {
            set inst_name $first
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                lappend problems "instance $first ($where) is not in the ECO database"
                set inst_name {}
            } elseif {![dict exists $insts $first]} {
                dict set insts $first $inst
                if {[string match spare_* $first]} {
                    lappend spares $inst
                    if {![spare_idle $inst]} {
                        lappend problems "spare $first ($where) is already used in the ECO database"
                    }
                }
            }
        }
        keep_net {
            if {![net_known $first $made]} {
                lappend problems "net $first ($where) is not in the ECO database"
            }
        }
        disconnect - connect {
            if {$inst_name ne "" && [[dict get $insts $inst_name] findITerm $first] eq "NULL"} {
                lappend problems "pin $inst_name/$first ($where) is not in the ECO database"
            }
            if {$form eq "connect" && ![net_known $second $made]} {
                lappend problems "net $second ($where) is not in the ECO database"
            }
        }
        create {
            if {[net_known $first $made]} {
                lappend problems "net $first, which $where makes, is already in the ECO database"
            }
            dict set made $first 1
        }
    }
}
foreach problem $problems {
    puts "Fix: FAIL $problem"
}
if {[llength $problems]} {
    puts "Fix: FAIL $script_file does not fit $::env(ECO_DB); make metal-patch writes one that does"
    exit 1
}
puts "Fix: $script_file: [llength $commands] commands, [llength $spares] spares, [dict size $made] nets made,\
      [dict size $insts] instances in all; every spare free and every net in place"

# Nets on the pins of every instance named, before and after
proc pin_nets {insts} {
    set nets {}
    dict for {name inst} $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            dict set nets $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}
set before [pin_nets $insts]
source $script_file
set block [ord::get_db_block]
set after [pin_nets $insts]

# Changed nets: those that lost or gained a pin, and those made
set changed $made
set moved {}
dict for {pin net} $after {
    set old [dict get $before $pin]
    if {$old eq $net} {
        continue
    }
    foreach name [list $old $net] {
        if {$name ne ""} {
            dict set changed $name 1
        }
    }
    if {![string match spare_* $pin]} {
        lappend moved $pin $old $net
    }
}
set out [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out

# Spares taken, with their places in um, and old pins on new nets with the
# spare that now drives them
set out [open $::env(USED_REPORT) w]
set kinds {}
foreach inst $spares {
    set box [$inst getBBox]
    lassign [spare_parts [$inst getName]] region group kind
    dict incr kinds $kind
    puts $out [format "%s %s %.2f %.2f %s_%s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $region $group $kind]
}
close $out
set out [open $::env(PINS_REPORT) w]
puts $out [format "%-44s %-16s %-28s %s" pin "old net" "new net" "driven by"]
foreach {pin old net} $moved {
    set driver -
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts $out [format "%-44s %-16s %-28s %s" $pin $old $net $driver]
}
close $out
puts "Fix: [llength $spares] spares taken ([join [lmap {kind count} $kinds {list $count $kind}] {, }]),\
      [expr {[llength $moved] / 3}] old pins on new nets, [dict size $changed] nets to route"

write_db $::env(PATCHED_DB)
write_def $::env(PATCHED_DEF)
