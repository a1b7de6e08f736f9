name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,438801
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,17504
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.064213
semeru_jtg-base,logic_power_mw,38.0017
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,110.302
semeru_jtg-base,setup_slack_ns,0.946525
semeru_jtg-base,synth_cells,28903
semeru_jtg-base,timed_endpoints,43676
semeru_jtg-base,wire_length_um,2.91509e+06
semeru_jtg-compact,bench_line_mbps,2488.34
semeru_jtg-compact,cell_area_um2,451030
semeru_jtg-compact,core_area_um2,4.36108e+06
semeru_jtg-compact,die_area_um2,4.40689e+06
semeru_jtg-compact,excepted_endpoints,17376
semeru_jtg-compact,exceptions,10
semeru_jtg-compact,hold_slack_ns,0.116073
semeru_jtg-compact,logic_power_mw,39.0549
semeru_jtg-compact,max_delays_ns,62.86
semeru_jtg-compact,period_ns,12.86
semeru_jtg-compact,power_mw,111.365
semeru_jtg-compact,setup_slack_ns,1.85959
semeru_jtg-compact,synth_cells,26188
semeru_jtg-compact,timed_endpoints,43120
semeru_jtg-compact,wire_length_um,2.86223e+06
semeru_jtg-compact-fec,bench_line_mbps,2666.67
semeru_jtg-compact-fec,cell_area_um2,451030
semeru_jtg-compact-fec,core_area_um2,4.36108e+06
semeru_jtg-compact-fec,die_area_um2,4.40689e+06
semeru_jtg-compact-fec,excepted_endpoints,17376
semeru_jtg-compact-fec,exceptions,10
semeru_jtg-compact-fec,hold_slack_ns,0.116073
semeru_jtg-compact-fec,logic_power_mw,41.7636
semeru_jtg-compact-fec,max_delays_ns,62
semeru_jtg-compact-fec,period_ns,12
semeru_jtg-compact-fec,power_mw,119.738
semeru_jtg-compact-fec,setup_slack_ns,0.99959
semeru_jtg-compact-fec,synth_cells,26188
semeru_jtg-compact-fec,timed_endpoints,43120
semeru_jtg-compact-fec,wire_length_um,2.86223e+06
semeru_jtg-eco,bench_line_mbps,2488.34
semeru_jtg-eco,cell_area_um2,438801
semeru_jtg-eco,core_area_um2,5.06229e+06
semeru_jtg-eco,die_area_um2,5.12638e+06
semeru_jtg-eco,excepted_endpoints,17504
semeru_jtg-eco,exceptions,10
semeru_jtg-eco,hold_slack_ns,0.064213
semeru_jtg-eco,logic_power_mw,38.0008
semeru_jtg-eco,max_delays_ns,62.86
semeru_jtg-eco,period_ns,12.86
semeru_jtg-eco,power_mw,110.301
semeru_jtg-eco,setup_slack_ns,0.946525
semeru_jtg-eco,synth_cells,28903
semeru_jtg-eco,timed_endpoints,43676
semeru_jtg-eco,wire_length_um,2.91556e+06
semeru_jtg-metal,bench_line_mbps,2488.34
semeru_jtg-metal,cell_area_um2,438801
semeru_jtg-metal,core_area_um2,5.06229e+06
semeru_jtg-metal,die_area_um2,5.12638e+06
semeru_jtg-metal,excepted_endpoints,17504
semeru_jtg-metal,exceptions,10
semeru_jtg-metal,hold_slack_ns,0.064862
semeru_jtg-metal,logic_power_mw,38.0128
semeru_jtg-metal,max_delays_ns,62.86
semeru_jtg-metal,period_ns,12.86
semeru_jtg-metal,power_mw,110.313
semeru_jtg-metal,setup_slack_ns,0.946213
semeru_jtg-metal,synth_cells,29039
semeru_jtg-metal,timed_endpoints,43676
semeru_jtg-metal,wire_length_um,2.92858e+06
