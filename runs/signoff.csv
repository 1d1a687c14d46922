name,figure,value
cce_slice,bench_idle_reply_latency_cycles,16
cce_slice,bench_replies_per_cycle,2
cce_slice,bench_sends_per_cycle,2
cce_slice,cell_area_um2,6674.34
cce_slice,core_area_um2,16010.9
cce_slice,die_area_um2,16256.8
cce_slice,excepted_endpoints,0
cce_slice,exceptions,4
cce_slice,hold_slack_ns,0.009652
cce_slice,period_ns,1.111
cce_slice,power_mw,35.4341
cce_slice,setup_slack_ns,0.040944
cce_slice,synth_cells,44027
cce_slice,timed_endpoints,25154
cce_slice,wire_length_um,222718
pukeko_cce,bench_idle_reply_latency_cycles,16
pukeko_cce,bench_replies_per_cycle,2
pukeko_cce,bench_sends_per_cycle,2
pukeko_cce,cell_area_um2,6189.81
pukeko_cce,core_area_um2,149262
pukeko_cce,die_area_um2,149956
pukeko_cce,excepted_endpoints,2058
pukeko_cce,exceptions,18
pukeko_cce,hold_slack_ns,0.006238
pukeko_cce,max_delays_ns,1
pukeko_cce,period_ns,1.111
pukeko_cce,power_mw,234.177
pukeko_cce,setup_slack_ns,0.017293
pukeko_cce,synth_cells,30565
pukeko_cce,timed_endpoints,38020
pukeko_cce,wire_length_um,802648
