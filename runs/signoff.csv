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
