# Settings of the ECO revision of semeru_jtg, on top of the base revision's

source [file join [file dirname [info script]] .. semeru_jtg setup.tcl]
source [file join [file dirname [info script]] clock_networks.tcl]
source [file join [file dirname [info script]] report.tcl]
set base_build $::env(BASE_BUILD)

# Constraints
set sdc_file(func) [file normalize $flow_dir/../constraints/eco/func.sdc]
set sdc_file(shift) [file normalize $flow_dir/../constraints/eco/shift.sdc]

# Marker pins, on the south edge's east end
set marker_span 400.0
set marker_layer met2

# Clocks, whose networks the repair leaves alone, and cells that it never
# adds
set clock_ports {line_clk ctrl_clk}
set clock_masters {
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s*
}
