# Synthesis of semeru_jtg with gatesyn (run by tools.mk)

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set threads $env(THREADS)
file mkdir $out $out/reports

set_thread_count $threads

# Libraries: the slow corner first, since it sets the units, then the macro
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)

# Cells kept out of the netlist
# Scan flops and the plain clock gate are barred because the layout swaps in
# scan twins itself; enable flops are barred because their twin (sedfxtp)
# costs a slow-corner path about 0.4 ns.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
}

# Sources
read_rtl -top $top -parameter TONES=$env(SYNTH_TONES) {*}$env(SYNTH_SOURCES)

# Registers stay as written, with their names
# The rtl check of sign-off pairs registers by name, so constant and equal
# registers must survive synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register enables
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# The SDC sources the sign-off command's clock-arrival helper, so its folder
# is opened first.
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
read_sdc -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_hints $out/hints
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_design_area > $out/reports/area.txt
