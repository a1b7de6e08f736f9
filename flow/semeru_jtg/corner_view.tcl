# Parasitics and timing view of semeru_jtg at one corner (CORNER), in a
# session of its own so that no other corner's delays leak into the view

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
lassign [dict get $view_corners $corner] rc cell_lib

read_db $build/6_final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib

set views $build/views
extract_parasitics -ext_model_file $rc_rules($rc)
write_spef $views/$design.$corner.spef
read_spef -corner $corner $views/$design.$corner.spef

read_sdc $views/$design.views.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/$design.$corner.lib
report_checks -path_delay min_max -corner $corner -digits 3 > $build/reports/view_$corner.checks.rpt
