name,figure,value
sce_stripe,bench_first_star_cycles,129
sce_stripe,bench_pixels_per_cycle,4.068
sce_stripe,bench_stars_per_frame,113
sce_stripe,cell_area_um2,618897
sce_stripe,core_area_um2,1.79211e+06
sce_stripe,die_area_um2,1.85242e+06
sce_stripe,excepted_endpoints,0
sce_stripe,exceptions,2
sce_stripe,hold_slack_ns,0.040915
sce_stripe,period_ns,8.7
sce_stripe,power_mw,30.7192
sce_stripe,setup_slack_ns,0.877101
sce_stripe,synth_cells,26588
sce_stripe,timed_endpoints,31315
sce_stripe,wire_length_um,2.22585e+06
sce_top,bench_first_star_cycles,129
sce_top,bench_pixels_per_cycle,4.068
sce_top,bench_stars_per_frame,113
sce_top,cell_area_um2,733362
sce_top,core_area_um2,1.02152e+07
sce_top,die_area_um2,1.06025e+07
sce_top,excepted_endpoints,584
sce_top,exceptions,11
sce_top,hold_slack_ns,0.091753
sce_top,max_delays_ns,8.7
sce_top,period_ns,8.7
sce_top,power_mw,136.236
sce_top,setup_slack_ns,0.911189
sce_top,synth_cells,17984
sce_top,timed_endpoints,29292
sce_top,wire_length_um,3.43002e+06
