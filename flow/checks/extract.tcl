# Extracted parasitics of a semeru_jtg layout (CLOCK_DB) at one corner (CORNER), into SPEF

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
set corner $::env(CORNER)
lassign [dict get $view_corners $corner] rc cell_lib

read_db $::env(CLOCK_DB)
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib

extract_parasitics -ext_model_file $rc_rules($rc)
write_spef $::env(SPEF)
