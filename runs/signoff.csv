name,figure,value
jfp_tile,bench_backprojection_samples_per_kcycle,500
jfp_tile,bench_forward_samples_per_kcycle,1000
jfp_tile,cell_area_um2,6478.58
jfp_tile,core_area_um2,16679.5
jfp_tile,die_area_um2,17248.9
jfp_tile,excepted_endpoints,0
jfp_tile,exceptions,1
jfp_tile,hold_slack_ns,-0.018041
jfp_tile,period_ns,0.9375
jfp_tile,power_mw,61.0001
jfp_tile,setup_slack_ns,0.001129
jfp_tile,synth_cells,42856
jfp_tile,timed_endpoints,30438
jfp_tile,wire_length_um,269115
