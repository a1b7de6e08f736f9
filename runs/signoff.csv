name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,437146
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,17504
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.109998
semeru_jtg-base,logic_power_mw,37.7701
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,110.071
semeru_jtg-base,setup_slack_ns,1.35221
semeru_jtg-base,synth_cells,28903
semeru_jtg-base,timed_endpoints,43674
semeru_jtg-base,wire_length_um,2.91101e+06
semeru_jtg-eco,bench_line_mbps,2488.34
semeru_jtg-eco,cell_area_um2,437146
semeru_jtg-eco,core_area_um2,5.06229e+06
semeru_jtg-eco,die_area_um2,5.12638e+06
semeru_jtg-eco,excepted_endpoints,17504
semeru_jtg-eco,exceptions,10
semeru_jtg-eco,hold_slack_ns,0.109998
semeru_jtg-eco,logic_power_mw,37.7702
semeru_jtg-eco,max_delays_ns,62.86
semeru_jtg-eco,period_ns,12.86
semeru_jtg-eco,power_mw,110.071
semeru_jtg-eco,setup_slack_ns,1.35221
semeru_jtg-eco,synth_cells,28903
semeru_jtg-eco,timed_endpoints,43674
semeru_jtg-eco,wire_length_um,2.91209e+06
semeru_jtg-metal,bench_line_mbps,2488.34
semeru_jtg-metal,cell_area_um2,437146
semeru_jtg-metal,core_area_um2,5.06229e+06
semeru_jtg-metal,die_area_um2,5.12638e+06
semeru_jtg-metal,excepted_endpoints,17504
semeru_jtg-metal,exceptions,10
semeru_jtg-metal,hold_slack_ns,0.109998
semeru_jtg-metal,logic_power_mw,37.7821
semeru_jtg-metal,max_delays_ns,62.86
semeru_jtg-metal,period_ns,12.86
semeru_jtg-metal,power_mw,110.083
semeru_jtg-metal,setup_slack_ns,0.555255
semeru_jtg-metal,synth_cells,29020
semeru_jtg-metal,timed_endpoints,43674
semeru_jtg-metal,wire_length_um,2.92424e+06
