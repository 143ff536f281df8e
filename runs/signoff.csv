name,figure,value
cdr_lane,bench_cycles,15051
cdr_lane,bench_symbols_per_cycle,4.801
cdr_lane,cell_area_um2,197004
cdr_lane,core_area_um2,371618
cdr_lane,die_area_um2,382737
cdr_lane,excepted_endpoints,302
cdr_lane,exceptions,8
cdr_lane,hold_slack_ns,0.139836
cdr_lane,max_delays_ns,6.667
cdr_lane,period_ns,6.667
cdr_lane,power_mw,9.69923
cdr_lane,setup_slack_ns,0.063772
cdr_lane,synth_cells,9370
cdr_lane,timed_endpoints,7162
cdr_lane,wire_length_um,532776
cdr_lane_eco,bench_cycles,15054
cdr_lane_eco,bench_symbols_per_cycle,4.801
cdr_lane_eco,cell_area_um2,198435
cdr_lane_eco,core_area_um2,371618
cdr_lane_eco,die_area_um2,382737
cdr_lane_eco,excepted_endpoints,258
cdr_lane_eco,exceptions,8
cdr_lane_eco,hold_slack_ns,0.14406
cdr_lane_eco,max_delays_ns,7.5
cdr_lane_eco,period_ns,7.5
cdr_lane_eco,power_mw,10.9099
cdr_lane_eco,setup_slack_ns,0.335395
cdr_lane_eco,synth_cells,10053
cdr_lane_eco,timed_endpoints,6980
cdr_lane_eco,wire_length_um,529212
cdr_lane_mo,bench_cycles,15054
cdr_lane_mo,bench_symbols_per_cycle,4.801
cdr_lane_mo,cell_area_um2,198435
cdr_lane_mo,core_area_um2,371618
cdr_lane_mo,die_area_um2,382737
cdr_lane_mo,excepted_endpoints,260
cdr_lane_mo,exceptions,8
cdr_lane_mo,hold_slack_ns,0.142887
cdr_lane_mo,max_delays_ns,7.5
cdr_lane_mo,period_ns,7.5
cdr_lane_mo,power_mw,10.9152
cdr_lane_mo,setup_slack_ns,0.335556
cdr_lane_mo,synth_cells,10054
cdr_lane_mo,timed_endpoints,6986
cdr_lane_mo,wire_length_um,532775
cdr_rx,bench_cycles,15051
cdr_rx,bench_symbols_per_cycle,4.801
cdr_rx,cell_area_um2,222473
cdr_rx,core_area_um2,3.4508e+06
cdr_rx,die_area_um2,3.51412e+06
cdr_rx,excepted_endpoints,280
cdr_rx,exceptions,12
cdr_rx,hold_slack_ns,0.115648
cdr_rx,max_delays_ns,46.667
cdr_rx,period_ns,6.667
cdr_rx,power_mw,69.9002
cdr_rx,setup_slack_ns,0
cdr_rx,synth_cells,7657
cdr_rx,timed_endpoints,8362
cdr_rx,wire_length_um,1.30936e+06
cdr_rx_eco,bench_cycles,15054
cdr_rx_eco,bench_symbols_per_cycle,4.801
cdr_rx_eco,cell_area_um2,219633
cdr_rx_eco,core_area_um2,3.56361e+06
cdr_rx_eco,die_area_um2,3.62886e+06
cdr_rx_eco,excepted_endpoints,282
cdr_rx_eco,exceptions,12
cdr_rx_eco,hold_slack_ns,0.138719
cdr_rx_eco,max_delays_ns,47.5
cdr_rx_eco,period_ns,7.5
cdr_rx_eco,power_mw,71.8433
cdr_rx_eco,setup_slack_ns,0.395117
cdr_rx_eco,synth_cells,7498
cdr_rx_eco,timed_endpoints,7871
cdr_rx_eco,wire_length_um,1.24092e+06
cdr_rx_mo,bench_cycles,15054
cdr_rx_mo,bench_symbols_per_cycle,4.801
cdr_rx_mo,cell_area_um2,219633
cdr_rx_mo,core_area_um2,3.56361e+06
cdr_rx_mo,die_area_um2,3.62886e+06
cdr_rx_mo,excepted_endpoints,282
cdr_rx_mo,exceptions,12
cdr_rx_mo,hold_slack_ns,0.138719
cdr_rx_mo,max_delays_ns,47.5
cdr_rx_mo,period_ns,7.5
cdr_rx_mo,power_mw,71.8646
cdr_rx_mo,setup_slack_ns,0.395117
cdr_rx_mo,synth_cells,7498
cdr_rx_mo,timed_endpoints,7871
cdr_rx_mo,wire_length_um,1.24092e+06
cdr_rx_seq,bench_cycles,15051
cdr_rx_seq,bench_symbols_per_cycle,4.801
cdr_rx_seq,cell_area_um2,222425
cdr_rx_seq,core_area_um2,3.56361e+06
cdr_rx_seq,die_area_um2,3.62886e+06
cdr_rx_seq,excepted_endpoints,282
cdr_rx_seq,exceptions,12
cdr_rx_seq,hold_slack_ns,0.13877
cdr_rx_seq,max_delays_ns,47.5
cdr_rx_seq,period_ns,7.5
cdr_rx_seq,power_mw,71.6154
cdr_rx_seq,setup_slack_ns,0.727813
cdr_rx_seq,synth_cells,7668
cdr_rx_seq,timed_endpoints,7879
cdr_rx_seq,wire_length_um,1.25688e+06
