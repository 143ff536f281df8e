name,figure,value
cdr_lane,bench_cycles,15055
cdr_lane,bench_symbols_per_cycle,4.801
cdr_lane,cell_area_um2,194099
cdr_lane,core_area_um2,371618
cdr_lane,die_area_um2,382737
cdr_lane,excepted_endpoints,258
cdr_lane,exceptions,8
cdr_lane,hold_slack_ns,0.025107
cdr_lane,max_delays_ns,7.5
cdr_lane,period_ns,7.5
cdr_lane,power_mw,10.6589
cdr_lane,setup_slack_ns,1.18161
cdr_lane,synth_cells,9965
cdr_lane,timed_endpoints,6940
cdr_lane,wire_length_um,532371
