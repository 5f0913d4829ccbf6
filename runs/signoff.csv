name,figure,value
oxblood_fb,bench_cycles,17929
oxblood_fb,bench_line_rate_pct,100
oxblood_fb,bench_preempt_latency_cycles,2
oxblood_fb,cell_area_um2,27388.4
oxblood_fb,core_area_um2,86166.4
oxblood_fb,die_area_um2,87474.9
oxblood_fb,excepted_endpoints,434
oxblood_fb,exceptions,16
oxblood_fb,hold_slack_ns,0.011193
oxblood_fb,max_delays_ns,10.8
oxblood_fb,period_ns,0.8
oxblood_fb,power_mw,102.599
oxblood_fb,setup_slack_ns,0.094019
oxblood_fb,synth_cells,146190
oxblood_fb,timed_endpoints,148298
oxblood_fb,wire_length_um,1.61696e+06
