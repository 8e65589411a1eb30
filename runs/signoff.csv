name,figure,value
csl_tile,bench_cycles,20189
csl_tile,bench_fill_pixels_per_cycle,32
csl_tile,bench_uneven_pixels_per_cycle,32
csl_tile,cell_area_um2,14644.1
csl_tile,core_area_um2,28464.4
csl_tile,die_area_um2,29396.4
csl_tile,excepted_endpoints,0
csl_tile,exceptions,1
csl_tile,hold_slack_ns,-0.03163
csl_tile,period_ns,0.8333
csl_tile,power_mw,33.1214
csl_tile,setup_slack_ns,-0.152996
csl_tile,synth_cells,78711
csl_tile,timed_endpoints,96474
csl_tile,wire_length_um,1.01608e+06
