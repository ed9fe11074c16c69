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
xfb_1200,bench_cycles_per_triangle,12
xfb_1200,bench_single_stream_cycles_per_triangle,6
xfb_1200,bench_write_latency_cycles,11
xfb_1200,cell_area_um2,9323.22
xfb_1200,core_area_um2,36252.2
xfb_1200,die_area_um2,37102.7
xfb_1200,excepted_endpoints,785
xfb_1200,exceptions,23
xfb_1200,hold_slack_ns,0.007869
xfb_1200,max_delays_ns,0.833
xfb_1200,period_ns,0.833
xfb_1200,power_mw,32.993
xfb_1200,setup_slack_ns,0.012322
xfb_1200,synth_cells,41096
xfb_1200,timed_endpoints,156451
xfb_1200,wire_length_um,688134
xfb_1200_narrow,bench_cycles_per_triangle,12
xfb_1200_narrow,bench_single_stream_cycles_per_triangle,6
xfb_1200_narrow,bench_write_latency_cycles,11
xfb_1200_narrow,cell_area_um2,9265.3
xfb_1200_narrow,core_area_um2,36273.1
xfb_1200_narrow,die_area_um2,37105.8
xfb_1200_narrow,die_aspect,1.25047
xfb_1200_narrow,excepted_endpoints,785
xfb_1200_narrow,exceptions,23
xfb_1200_narrow,hold_slack_ns,0.005217
xfb_1200_narrow,max_delays_ns,0.833
xfb_1200_narrow,period_ns,0.833
xfb_1200_narrow,power_mw,33.0397
xfb_1200_narrow,setup_slack_ns,0.014948
xfb_1200_narrow,synth_cells,41096
xfb_1200_narrow,timed_endpoints,156448
xfb_1200_narrow,wire_length_um,694833
