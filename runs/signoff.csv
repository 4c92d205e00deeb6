name,figure,value
sce_stripe,bench_first_star_cycles,130
sce_stripe,bench_pixels_per_cycle,4.068
sce_stripe,bench_stars_per_frame,113
sce_stripe,cell_area_um2,728772
sce_stripe,core_area_um2,2.14412e+06
sce_stripe,die_area_um2,2.21179e+06
sce_stripe,excepted_endpoints,0
sce_stripe,exceptions,2
sce_stripe,hold_slack_ns,0.042135
sce_stripe,period_ns,8.7
sce_stripe,power_mw,46.5854
sce_stripe,setup_slack_ns,1.08663
sce_stripe,synth_cells,35605
sce_stripe,timed_endpoints,36354
sce_stripe,wire_length_um,2.67398e+06
