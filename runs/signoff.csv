name,figure,value
csl_tile,bench_cycles,20189
csl_tile,bench_fill_pixels_per_cycle,32
csl_tile,bench_uneven_pixels_per_cycle,32
csl_tile,cell_area_um2,13779.2
csl_tile,core_area_um2,23299.8
csl_tile,die_area_um2,24099.4
csl_tile,excepted_endpoints,0
csl_tile,exceptions,1
csl_tile,hold_slack_ns,-0.037183
csl_tile,period_ns,0.8333
csl_tile,power_mw,34.2684
csl_tile,setup_slack_ns,-0.184296
csl_tile,synth_cells,63953
csl_tile,timed_endpoints,97650
csl_tile,wire_length_um,897046
