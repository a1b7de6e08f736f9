name,figure,value
semeru_jtg-base,bench_line_mbps,2488.34
semeru_jtg-base,cell_area_um2,439197
semeru_jtg-base,core_area_um2,5.06229e+06
semeru_jtg-base,die_area_um2,5.12638e+06
semeru_jtg-base,excepted_endpoints,17496
semeru_jtg-base,exceptions,10
semeru_jtg-base,hold_slack_ns,0.106726
semeru_jtg-base,logic_power_mw,37.7254
semeru_jtg-base,max_delays_ns,62.86
semeru_jtg-base,period_ns,12.86
semeru_jtg-base,power_mw,110.025
semeru_jtg-base,setup_slack_ns,1.23872
semeru_jtg-base,synth_cells,28903
semeru_jtg-base,timed_endpoints,43602
semeru_jtg-base,wire_length_um,2.91778e+06
semeru_jtg-compact,bench_line_mbps,2488.34
semeru_jtg-compact,cell_area_um2,450107
semeru_jtg-compact,core_area_um2,4.36108e+06
semeru_jtg-compact,die_area_um2,4.40689e+06
semeru_jtg-compact,excepted_endpoints,17412
semeru_jtg-compact,exceptions,10
semeru_jtg-compact,hold_slack_ns,0.076067
semeru_jtg-compact,logic_power_mw,38.7193
semeru_jtg-compact,max_delays_ns,62.86
semeru_jtg-compact,period_ns,12.86
semeru_jtg-compact,power_mw,111.023
semeru_jtg-compact,setup_slack_ns,1.8289
semeru_jtg-compact,synth_cells,26283
semeru_jtg-compact,timed_endpoints,42964
semeru_jtg-compact,wire_length_um,2.9138e+06
semeru_jtg-compact-fec,bench_line_mbps,2666.67
semeru_jtg-compact-fec,cell_area_um2,450107
semeru_jtg-compact-fec,core_area_um2,4.36108e+06
semeru_jtg-compact-fec,die_area_um2,4.40689e+06
semeru_jtg-compact-fec,excepted_endpoints,17412
semeru_jtg-compact-fec,exceptions,10
semeru_jtg-compact-fec,hold_slack_ns,0.076067
semeru_jtg-compact-fec,logic_power_mw,41.4114
semeru_jtg-compact-fec,max_delays_ns,62
semeru_jtg-compact-fec,period_ns,12
semeru_jtg-compact-fec,power_mw,119.378
semeru_jtg-compact-fec,setup_slack_ns,0.968898
semeru_jtg-compact-fec,synth_cells,26283
semeru_jtg-compact-fec,timed_endpoints,42964
semeru_jtg-compact-fec,wire_length_um,2.9138e+06
semeru_jtg-eco,bench_line_mbps,2488.34
semeru_jtg-eco,cell_area_um2,439197
semeru_jtg-eco,core_area_um2,5.06229e+06
semeru_jtg-eco,die_area_um2,5.12638e+06
semeru_jtg-eco,excepted_endpoints,17496
semeru_jtg-eco,exceptions,10
semeru_jtg-eco,hold_slack_ns,0.106726
semeru_jtg-eco,logic_power_mw,37.725
semeru_jtg-eco,max_delays_ns,62.86
semeru_jtg-eco,period_ns,12.86
semeru_jtg-eco,power_mw,110.024
semeru_jtg-eco,setup_slack_ns,1.23872
semeru_jtg-eco,synth_cells,28903
semeru_jtg-eco,timed_endpoints,43602
semeru_jtg-eco,wire_length_um,2.91827e+06
semeru_jtg-metal,bench_line_mbps,2488.34
semeru_jtg-metal,cell_area_um2,439197
semeru_jtg-metal,core_area_um2,5.06229e+06
semeru_jtg-metal,die_area_um2,5.12638e+06
semeru_jtg-metal,excepted_endpoints,17496
semeru_jtg-metal,exceptions,10
semeru_jtg-metal,hold_slack_ns,0.106726
semeru_jtg-metal,logic_power_mw,37.7438
semeru_jtg-metal,max_delays_ns,62.86
semeru_jtg-metal,period_ns,12.86
semeru_jtg-metal,power_mw,110.043
semeru_jtg-metal,setup_slack_ns,1.21457
semeru_jtg-metal,synth_cells,28741
semeru_jtg-metal,timed_endpoints,43602
semeru_jtg-metal,wire_length_um,2.94134e+06
