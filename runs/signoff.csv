name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,430244
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,17504
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.063178
semeru_jtg-base,logic_power_mw,37.499
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,109.797
semeru_jtg-base,setup_slack_ns,1.33404
semeru_jtg-base,synth_cells,28903
semeru_jtg-base,timed_endpoints,43594
semeru_jtg-base,wire_length_um,2.89449e+06
semeru_jtg-eco,bench_line_mbps,2488.34
semeru_jtg-eco,cell_area_um2,430244
semeru_jtg-eco,core_area_um2,5.06229e+06
semeru_jtg-eco,die_area_um2,5.12638e+06
semeru_jtg-eco,excepted_endpoints,17504
semeru_jtg-eco,exceptions,10
semeru_jtg-eco,hold_slack_ns,0.063178
semeru_jtg-eco,logic_power_mw,37.4989
semeru_jtg-eco,max_delays_ns,62.86
semeru_jtg-eco,period_ns,12.86
semeru_jtg-eco,power_mw,109.797
semeru_jtg-eco,setup_slack_ns,1.33404
semeru_jtg-eco,synth_cells,28903
semeru_jtg-eco,timed_endpoints,43594
semeru_jtg-eco,wire_length_um,2.89558e+06
