name,figure,value
xfb,bench_cycles_per_triangle,12
xfb,bench_single_stream_cycles_per_triangle,6
xfb,bench_write_latency_cycles,11
xfb,cell_area_um2,8980.01
xfb,core_area_um2,36252.2
xfb,die_area_um2,37102.7
xfb,excepted_endpoints,773
xfb,exceptions,23
xfb,hold_slack_ns,0.00223
xfb,max_delays_ns,1
xfb,period_ns,1
xfb,power_mw,25.7528
xfb,setup_slack_ns,0.043561
xfb,synth_cells,40589
xfb,timed_endpoints,153207
xfb,wire_length_um,700270
