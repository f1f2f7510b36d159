name,figure,value
crg_lane,bench_completion_latency,15
crg_lane,bench_residue_latency,4
crg_lane,bench_segment_interval,2
crg_lane,cell_area_um2,1495.49
crg_lane,core_area_um2,2990.94
crg_lane,die_area_um2,3094.69
crg_lane,excepted_endpoints,0
crg_lane,exceptions,4
crg_lane,hold_slack_ns,0.009101
crg_lane,period_ns,1
crg_lane,power_mw,5.19066
crg_lane,setup_slack_ns,0.013945
crg_lane,synth_cells,8523
crg_lane,timed_endpoints,3822
crg_lane,wire_length_um,47968.4
veena_crg,bench_completion_latency,15
veena_crg,bench_residue_latency,4
veena_crg,bench_segment_interval,2
veena_crg,cell_area_um2,8027.21
veena_crg,core_area_um2,48037
veena_crg,die_area_um2,49047.1
veena_crg,excepted_endpoints,184
veena_crg,exceptions,8
veena_crg,hold_slack_ns,0.001898
veena_crg,max_delays_ns,1
veena_crg,period_ns,1
veena_crg,power_mw,51.7801
veena_crg,setup_slack_ns,0.004261
veena_crg,synth_cells,47829
veena_crg,timed_endpoints,32334
veena_crg,wire_length_um,531643
