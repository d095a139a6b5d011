name,figure,value
mxu_tile,bench_cycles,4769
mxu_tile,bench_ideal_cycles,4608
mxu_tile,cell_area_um2,2895.41
mxu_tile,core_area_um2,5094.84
mxu_tile,die_area_um2,5464.35
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.006369
mxu_tile,period_ns,1
mxu_tile,power_mw,5.32464
mxu_tile,setup_slack_ns,0.03407
mxu_tile,synth_cells,13583
mxu_tile,timed_endpoints,20212
mxu_tile,wire_length_um,110470
