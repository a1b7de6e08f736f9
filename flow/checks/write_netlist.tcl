# Netlist of one stage of semeru_jtg (STAGE) for simulation, into NETLIST

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
read_stage $::env(STAGE)

write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(NETLIST)
