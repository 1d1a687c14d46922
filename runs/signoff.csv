name,figure,value
cce_slice,bench_idle_reply_latency_cycles,16
cce_slice,bench_replies_per_cycle,2
cce_slice,bench_sends_per_cycle,2
cce_slice,cell_area_um2,6990.85
cce_slice,core_area_um2,16479.4
cce_slice,die_area_um2,16729
cce_slice,excepted_endpoints,0
cce_slice,exceptions,4
cce_slice,hold_slack_ns,0.009026
cce_slice,period_ns,1.111
cce_slice,power_mw,35.9563
cce_slice,setup_slack_ns,0.043007
cce_slice,synth_cells,46081
cce_slice,timed_endpoints,25666
cce_slice,wire_length_um,238043
cce_slice_eco,bench_idle_reply_latency_cycles,16
cce_slice_eco,bench_replies_per_cycle,2
cce_slice_eco,bench_sends_per_cycle,2
cce_slice_eco,cell_area_um2,7004.06
cce_slice_eco,core_area_um2,16479.4
cce_slice_eco,die_area_um2,16729
cce_slice_eco,eco_cells_changed,128
cce_slice_eco,excepted_endpoints,0
cce_slice_eco,exceptions,4
cce_slice_eco,hold_slack_ns,0.009683
cce_slice_eco,period_ns,1.111
cce_slice_eco,power_mw,35.9685
cce_slice_eco,setup_slack_ns,0.042529
cce_slice_eco,synth_cells,46186
cce_slice_eco,timed_endpoints,25674
cce_slice_eco,wire_length_um,240059
pukeko_cce,bench_idle_reply_latency_cycles,16
pukeko_cce,bench_replies_per_cycle,2
pukeko_cce,bench_sends_per_cycle,2
pukeko_cce,cell_area_um2,6429.24
pukeko_cce,core_area_um2,151669
pukeko_cce,die_area_um2,152375
pukeko_cce,excepted_endpoints,2058
pukeko_cce,exceptions,18
pukeko_cce,hold_slack_ns,0.003758
pukeko_cce,max_delays_ns,1
pukeko_cce,period_ns,1.111
pukeko_cce,power_mw,237.39
pukeko_cce,setup_slack_ns,0.024754
pukeko_cce,synth_cells,30957
pukeko_cce,timed_endpoints,38148
pukeko_cce,wire_length_um,806641
pukeko_cce_eco,bench_idle_reply_latency_cycles,16
pukeko_cce_eco,bench_replies_per_cycle,2
pukeko_cce_eco,bench_sends_per_cycle,2
pukeko_cce_eco,cell_area_um2,6429.24
pukeko_cce_eco,core_area_um2,151669
pukeko_cce_eco,die_area_um2,152375
pukeko_cce_eco,excepted_endpoints,2058
pukeko_cce_eco,exceptions,18
pukeko_cce_eco,hold_slack_ns,0.003758
pukeko_cce_eco,max_delays_ns,1
pukeko_cce_eco,period_ns,1.111
pukeko_cce_eco,power_mw,237.463
pukeko_cce_eco,setup_slack_ns,0.024754
pukeko_cce_eco,synth_cells,30957
pukeko_cce_eco,timed_endpoints,38148
pukeko_cce_eco,wire_length_um,806641
