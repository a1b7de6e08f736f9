# Clocks, ports and crossings of semeru_jtg, sourced by each mode's file

# Line clock
create_clock -name line_clk -period $line_period [get_ports line_clk]
set line_setup_uncertainty 0.39
set line_hold_uncertainty 0.05
set_clock_uncertainty -setup $line_setup_uncertainty [get_clocks line_clk]
set_clock_uncertainty -hold $line_hold_uncertainty [get_clocks line_clk]

# Control clock
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# SRAM inputs
# The macro's view stops at 0.04 ns of input slew and gives flat setup and
# hold figures that leave out the macro's own clock buffer. A circuit
# simulation of its input flops behind that buffer, for input slews up to
# the 1.5 ns limit below and clock slews up to 0.3 ns, needs up to 0.27 ns
# more setup than the view's rise at 0.04 ns and up to 0.50 ns more hold
# than the view (integration notes, section SRAM input timing). The macros'
# clock pins carry those margins as uncertainty, which replaces the clock's
# there, so it includes the clock's. Synthesis would read a pin's
# uncertainty as the whole clock's, so it skips these lines; the SRAM paths
# have several ns to spare there.
set sram_setup_margin 0.27
set sram_hold_margin 0.50
if {![info exists ::env(SYNTH_TOP)]} {
    set sram_clock_pins [get_pins *u_macro/clk*]
    set_clock_uncertainty -setup [expr {$line_setup_uncertainty + $sram_setup_margin}] $sram_clock_pins
    set_clock_uncertainty -hold [expr {$line_hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
}

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port references
# The sign-off helper gives a clock's mean arrival at its registers as a
# reference pin once the tree is built, and the clock itself before that.
source /opt/signoff/sdc.tcl
set line_mean [at_mean_arrival line_clk]
set ctrl_mean [at_mean_arrival ctrl_clk]
if {$functional_reference eq "mean"} {
    set line_functional $line_mean
    set ctrl_functional $ctrl_mean
} else {
    set line_functional [list -clock line_clk]
    set ctrl_functional [list -clock ctrl_clk]
}

# SerDes words and interpolator code
set serdes_ports [get_ports {serdes_data[*] serdes_interp[*]}]
set_output_delay {*}$line_functional -max [expr {$serdes_output_pct / 100.0 * $line_period}] $serdes_ports
set_output_delay {*}$line_functional -min 0.0 $serdes_ports

# Marker bus
set marker_ports [get_ports {marker[*]}]
set_output_delay {*}$line_functional -max [expr {$marker_output_pct / 100.0 * $line_period}] $marker_ports
set_output_delay {*}$line_functional -min 0.0 $marker_ports

# Configuration and read-back streams
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_input_delay {*}$ctrl_functional -max [expr {$cfg_input_pct / 100.0 * $ctrl_period}] $cfg_inputs
set_input_delay {*}$ctrl_functional -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_out_data[*] cfg_out_valid cfg_in_ready}]
set_output_delay {*}$ctrl_functional -max [expr {$cfg_output_pct / 100.0 * $ctrl_period}] $cfg_outputs
set_output_delay {*}$ctrl_functional -min 0.0 $cfg_outputs

# Scan chains
# Chain 15 holds the ctrl_clk flops and chains 0 to 14 the line_clk flops.
set line_scan_inputs {}
set line_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend line_scan_inputs "scan_in\[$chain\]"
    lappend line_scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $line_scan_inputs]
set_input_delay {*}$line_mean -max [expr {$scan_port_pct / 100.0 * $line_period}] $scan_inputs
set_input_delay {*}$line_mean -min 0.0 $scan_inputs
set scan_outputs [get_ports $line_scan_outputs]
set_output_delay {*}$line_mean -max [expr {$scan_port_pct / 100.0 * $line_period}] $scan_outputs
set_output_delay {*}$line_mean -min 0.0 $scan_outputs
set ctrl_scan_input [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl_mean -max [expr {$scan_port_pct / 100.0 * $ctrl_period}] $ctrl_scan_input
set_input_delay {*}$ctrl_mean -min 0.0 $ctrl_scan_input
set ctrl_scan_output [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl_mean -max [expr {$scan_port_pct / 100.0 * $ctrl_period}] $ctrl_scan_output
set_output_delay {*}$ctrl_mean -min 0.0 $ctrl_scan_output

# Crossings are bounded by the faster clock's period
set crossing_delay [expr {min($line_period, $ctrl_period)}]

# Resets
# Both resets are asynchronous and are synchronized inside (in test mode they
# reach the flops directly). The input delay on each reset's own clock only
# makes its synchronizer's first stage count as timed.
set_input_delay 0.0 -clock line_clk [get_ports line_rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set reset_ports [get_ports {line_rst_n ctrl_rst_n}]
# Asynchronous resets take a bound in place of a setup check.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports
# Asynchronous resets have no hold check.
set_false_path -hold -from $reset_ports

# FIFO crossings
# Gray pointers and link flags leave one clock for a synchronizer on the
# other, and FIFO words are read on the other clock only once their pointer
# has passed one. The command FIFO is written on ctrl_clk, the response FIFO
# on line_clk.
set ctrl_to_line [get_cells {u_cmd_fifo.wr_gray_q* u_cmd_fifo.wr_up_q* u_cmd_fifo.g_memory*.word_q*
                             u_rsp_fifo.rd_gray_q* u_rsp_fifo.rd_up_q*}]
set line_to_ctrl [get_cells {u_rsp_fifo.wr_gray_q* u_rsp_fifo.wr_up_q* u_rsp_fifo.g_memory*.word_q*
                             u_cmd_fifo.rd_gray_q* u_cmd_fifo.rd_up_q*}]
# Crossing from ctrl_clk into line_clk, bounded in place of a setup check.
set_max_delay $crossing_delay -ignore_clock_latency -from $ctrl_to_line -to [get_clocks line_clk]
# Crossing from line_clk into ctrl_clk, bounded in place of a setup check.
set_max_delay $crossing_delay -ignore_clock_latency -from $line_to_ctrl -to [get_clocks ctrl_clk]
# Crossing from ctrl_clk into line_clk has no hold check.
set_false_path -hold -from $ctrl_to_line -to [get_clocks line_clk]
# Crossing from line_clk into ctrl_clk has no hold check.
set_false_path -hold -from $line_to_ctrl -to [get_clocks ctrl_clk]
