name,figure,value
sce_stripe,bench_first_star_cycles,130
sce_stripe,bench_pixels_per_cycle,4.068
sce_stripe,bench_stars_per_frame,113
sce_stripe,cell_area_um2,752116
sce_stripe,core_area_um2,2.1462e+06
sce_stripe,die_area_um2,2.21216e+06
sce_stripe,excepted_endpoints,0
sce_stripe,exceptions,2
sce_stripe,hold_slack_ns,0.046478
sce_stripe,period_ns,8.7
sce_stripe,power_mw,47.5671
sce_stripe,setup_slack_ns,1.03121
sce_stripe,synth_cells,35813
sce_stripe,timed_endpoints,36402
sce_stripe,wire_length_um,2.63878e+06
sce_top,bench_first_star_cycles,130
sce_top,bench_pixels_per_cycle,4.068
sce_top,bench_stars_per_frame,113
sce_top,cell_area_um2,825997
sce_top,core_area_um2,1.18938e+07
sce_top,die_area_um2,1.23112e+07
sce_top,excepted_endpoints,584
sce_top,exceptions,11
sce_top,hold_slack_ns,0.097292
sce_top,max_delays_ns,8.7
sce_top,period_ns,8.7
sce_top,power_mw,205.995
sce_top,setup_slack_ns,1.21712
sce_top,synth_cells,23370
sce_top,timed_endpoints,33197
sce_top,wire_length_um,4.05466e+06
