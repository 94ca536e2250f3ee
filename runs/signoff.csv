name,figure,value
dslash_tile,bench_cycles,15895
dslash_tile,bench_cycles_per_result,13.5
dslash_tile,bench_run_cycles_per_result,15.463
dslash_tile,bench_tiles,16
dslash_tile,cell_area_um2,4971.14
dslash_tile,core_area_um2,7671.65
dslash_tile,die_area_um2,8054.69
dslash_tile,excepted_endpoints,0
dslash_tile,exceptions,4
dslash_tile,hold_slack_ns,0.013356
dslash_tile,period_ns,1
dslash_tile,power_mw,12.2114
dslash_tile,setup_slack_ns,0.079033
dslash_tile,synth_cells,24292
dslash_tile,timed_endpoints,24242
dslash_tile,wire_length_um,181373
dslash_top,bench_cycles,15895
dslash_top,bench_cycles_per_result,13.5
dslash_top,bench_run_cycles_per_result,15.463
dslash_top,bench_tiles,16
dslash_top,cell_area_um2,11219.2
dslash_top,core_area_um2,40823.3
dslash_top,die_area_um2,184063
dslash_top,excepted_endpoints,60
dslash_top,exceptions,8
dslash_top,hold_slack_ns,0.001693
dslash_top,max_delays_ns,1
dslash_top,period_ns,1
dslash_top,power_mw,306.475
dslash_top,setup_slack_ns,0.002491
dslash_top,synth_cells,44320
dslash_top,tile_cycles_per_result,216
dslash_top,timed_endpoints,67252
dslash_top,wire_length_um,1.72302e+06
