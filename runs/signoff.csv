name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,416482
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,16660
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.094714
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,123.032
semeru_jtg-base,setup_slack_ns,0.586942
semeru_jtg-base,synth_cells,28226
semeru_jtg-base,timed_endpoints,42212
semeru_jtg-base,wire_length_um,2.79332e+06
semeru_jtg-eco,bench_line_mbps,2488.34
semeru_jtg-eco,cell_area_um2,416482
semeru_jtg-eco,core_area_um2,5.06229e+06
semeru_jtg-eco,die_area_um2,5.12638e+06
semeru_jtg-eco,excepted_endpoints,16660
semeru_jtg-eco,exceptions,10
semeru_jtg-eco,hold_slack_ns,0.094805
semeru_jtg-eco,max_delays_ns,62.86
semeru_jtg-eco,period_ns,12.86
semeru_jtg-eco,power_mw,123.032
semeru_jtg-eco,setup_slack_ns,0.586923
semeru_jtg-eco,synth_cells,28226
semeru_jtg-eco,timed_endpoints,42212
semeru_jtg-eco,wire_length_um,2.79404e+06
