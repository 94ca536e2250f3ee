name,figure,value
dslash_tile,bench_cycles,15895
dslash_tile,bench_cycles_per_result,13.5
dslash_tile,bench_run_cycles_per_result,15.463
dslash_tile,bench_tiles,16
dslash_tile,cell_area_um2,5100.57
dslash_tile,core_area_um2,7671.65
dslash_tile,die_area_um2,8054.69
dslash_tile,excepted_endpoints,0
dslash_tile,exceptions,4
dslash_tile,hold_slack_ns,0.012282
dslash_tile,period_ns,1
dslash_tile,power_mw,12.5773
dslash_tile,setup_slack_ns,0.058366
dslash_tile,synth_cells,24292
dslash_tile,timed_endpoints,24242
dslash_tile,wire_length_um,181422
