name,figure,value
oxblood_fb,bench_cycles,17929
oxblood_fb,bench_line_rate_pct,100
oxblood_fb,bench_preempt_latency_cycles,1
oxblood_fb,cell_area_um2,26867.7
oxblood_fb,core_area_um2,87146.9
oxblood_fb,die_area_um2,87474.9
oxblood_fb,excepted_endpoints,438
oxblood_fb,exceptions,18
oxblood_fb,hold_slack_ns,0.006245
oxblood_fb,max_delays_ns,12.4
oxblood_fb,period_ns,0.8
oxblood_fb,power_mw,103.536
oxblood_fb,setup_slack_ns,0.012404
oxblood_fb,synth_cells,148164
oxblood_fb,timed_endpoints,151192
oxblood_fb,wire_length_um,1.62057e+06
oxblood_fb_eco1,bench_cycles,17929
oxblood_fb_eco1,bench_line_rate_pct,100
oxblood_fb_eco1,bench_preempt_latency_cycles,2
oxblood_fb_eco1,cell_area_um2,27444.8
oxblood_fb_eco1,core_area_um2,86166.4
oxblood_fb_eco1,die_area_um2,87474.9
oxblood_fb_eco1,excepted_endpoints,430
oxblood_fb_eco1,exceptions,16
oxblood_fb_eco1,hold_slack_ns,0.011209
oxblood_fb_eco1,max_delays_ns,10.8
oxblood_fb_eco1,period_ns,0.8
oxblood_fb_eco1,power_mw,102.741
oxblood_fb_eco1,setup_slack_ns,0.070424
oxblood_fb_eco1,synth_cells,145523
oxblood_fb_eco1,timed_endpoints,148362
oxblood_fb_eco1,wire_length_um,1.69126e+06
oxblood_fb_rel12,bench_cycles,17929
oxblood_fb_rel12,bench_line_rate_pct,100
oxblood_fb_rel12,bench_preempt_latency_cycles,2
oxblood_fb_rel12,cell_area_um2,26121.5
oxblood_fb_rel12,core_area_um2,86166.4
oxblood_fb_rel12,die_area_um2,87474.9
oxblood_fb_rel12,excepted_endpoints,430
oxblood_fb_rel12,exceptions,16
oxblood_fb_rel12,hold_slack_ns,0.007317
oxblood_fb_rel12,max_delays_ns,10.8
oxblood_fb_rel12,period_ns,0.8
oxblood_fb_rel12,power_mw,101.697
oxblood_fb_rel12,setup_slack_ns,0.024752
oxblood_fb_rel12,synth_cells,145523
oxblood_fb_rel12,timed_endpoints,148362
oxblood_fb_rel12,wire_length_um,1.57788e+06
