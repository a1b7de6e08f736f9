name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,400713
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,16662
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.134098
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,119.657
semeru_jtg-base,setup_slack_ns,0.650358
semeru_jtg-base,synth_cells,28226
semeru_jtg-base,timed_endpoints,40337
semeru_jtg-base,wire_length_um,2.73953e+06
