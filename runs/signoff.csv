name,figure,value
jfp_tile,bench_backprojection_samples_per_kcycle,500
jfp_tile,bench_forward_samples_per_kcycle,1000
jfp_tile,cell_area_um2,6506.72
jfp_tile,core_area_um2,16679.5
jfp_tile,die_area_um2,17248.9
jfp_tile,excepted_endpoints,0
jfp_tile,exceptions,1
jfp_tile,hold_slack_ns,0.001996
jfp_tile,period_ns,0.9375
jfp_tile,power_mw,61.1399
jfp_tile,setup_slack_ns,0.008351
jfp_tile,synth_cells,42847
jfp_tile,timed_endpoints,30438
jfp_tile,wire_length_um,269803
jfp_top,bench_backprojection_samples_per_kcycle,500
jfp_top,bench_forward_samples_per_kcycle,1000
jfp_top,cell_area_um2,4584.42
jfp_top,core_area_um2,101286
jfp_top,die_area_um2,101316
jfp_top,excepted_endpoints,6665
jfp_top,exceptions,8
jfp_top,hold_slack_ns,0.005273
jfp_top,max_delays_ns,2.9375
jfp_top,period_ns,0.9375
jfp_top,power_mw,306.303
jfp_top,setup_slack_ns,-0.372487
jfp_top,synth_cells,26105
jfp_top,timed_endpoints,30506
jfp_top,wire_length_um,735746
