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
mxu_tile_1100,bench_cycles,4769
mxu_tile_1100,bench_ideal_cycles,4608
mxu_tile_1100,cell_area_um2,2922.93
mxu_tile_1100,core_area_um2,5094.84
mxu_tile_1100,die_area_um2,5464.35
mxu_tile_1100,excepted_endpoints,0
mxu_tile_1100,exceptions,2
mxu_tile_1100,hold_slack_ns,0.011244
mxu_tile_1100,period_ns,0.909
mxu_tile_1100,power_mw,6.04279
mxu_tile_1100,setup_slack_ns,0.006792
mxu_tile_1100,synth_cells,13522
mxu_tile_1100,timed_endpoints,20212
mxu_tile_1100,wire_length_um,109813
mxu_tile_spare,bench_cycles,4769
mxu_tile_spare,bench_ideal_cycles,4608
mxu_tile_spare,cell_area_um2,2818.05
mxu_tile_spare,core_area_um2,5094.84
mxu_tile_spare,die_area_um2,5464.35
mxu_tile_spare,excepted_endpoints,0
mxu_tile_spare,exceptions,2
mxu_tile_spare,hold_slack_ns,0.010572
mxu_tile_spare,period_ns,1
mxu_tile_spare,power_mw,5.36507
mxu_tile_spare,setup_slack_ns,0.023555
mxu_tile_spare,synth_cells,13583
mxu_tile_spare,timed_endpoints,20260
mxu_tile_spare,wire_length_um,113302
mxu_top,bench_cycles,4769
mxu_top,bench_ideal_cycles,4608
mxu_top,cell_area_um2,3156.13
mxu_top,core_area_um2,85562.6
mxu_top,die_area_um2,89237
mxu_top,excepted_endpoints,170
mxu_top,exceptions,16
mxu_top,hold_slack_ns,0.013287
mxu_top,max_delays_ns,1
mxu_top,period_ns,1
mxu_top,plane_rate,0.96624
mxu_top,power_mw,128.202
mxu_top,setup_slack_ns,0.020283
mxu_top,synth_cells,10846
mxu_top,timed_endpoints,34157
mxu_top,wire_length_um,335120
mxu_top_1100,bench_cycles,4769
mxu_top_1100,bench_ideal_cycles,4608
mxu_top_1100,cell_area_um2,3237.94
mxu_top_1100,core_area_um2,85562.6
mxu_top_1100,die_area_um2,89237
mxu_top_1100,excepted_endpoints,164
mxu_top_1100,exceptions,16
mxu_top_1100,hold_slack_ns,0.013794
mxu_top_1100,max_delays_ns,1
mxu_top_1100,period_ns,0.909
mxu_top_1100,plane_rate,0.96624
mxu_top_1100,power_mw,137.615
mxu_top_1100,setup_slack_ns,0.03103
mxu_top_1100,synth_cells,10837
mxu_top_1100,timed_endpoints,34157
mxu_top_1100,wire_length_um,336804
mxu_top_eco,bench_cycles,4769
mxu_top_eco,bench_ideal_cycles,4608
mxu_top_eco,cell_area_um2,3156.63
mxu_top_eco,core_area_um2,85562.6
mxu_top_eco,die_area_um2,89237
mxu_top_eco,excepted_endpoints,170
mxu_top_eco,exceptions,16
mxu_top_eco,hold_slack_ns,0.013287
mxu_top_eco,max_delays_ns,1
mxu_top_eco,period_ns,1
mxu_top_eco,plane_rate,0.96624
mxu_top_eco,power_mw,128.198
mxu_top_eco,setup_slack_ns,0.020283
mxu_top_eco,synth_cells,10848
mxu_top_eco,timed_endpoints,34161
mxu_top_eco,wire_length_um,335126
mxu_top_spare,bench_cycles,4769
mxu_top_spare,bench_ideal_cycles,4608
mxu_top_spare,cell_area_um2,3216.51
mxu_top_spare,core_area_um2,85562.6
mxu_top_spare,die_area_um2,89237
mxu_top_spare,excepted_endpoints,164
mxu_top_spare,exceptions,16
mxu_top_spare,hold_slack_ns,0.013121
mxu_top_spare,max_delays_ns,1
mxu_top_spare,period_ns,1
mxu_top_spare,plane_rate,0.96624
mxu_top_spare,power_mw,128.802
mxu_top_spare,setup_slack_ns,0.023161
mxu_top_spare,synth_cells,10845
mxu_top_spare,timed_endpoints,34243
mxu_top_spare,wire_length_um,336111
mxu_top_width_eco,bench_cycles,4769
mxu_top_width_eco,bench_ideal_cycles,4608
mxu_top_width_eco,cell_area_um2,3229
mxu_top_width_eco,core_area_um2,85562.6
mxu_top_width_eco,die_area_um2,89237
mxu_top_width_eco,excepted_endpoints,174
mxu_top_width_eco,exceptions,16
mxu_top_width_eco,hold_slack_ns,0.013409
mxu_top_width_eco,max_delays_ns,1
mxu_top_width_eco,period_ns,1
mxu_top_width_eco,plane_rate,0.96624
mxu_top_width_eco,power_mw,128.803
mxu_top_width_eco,setup_slack_ns,0.022984
mxu_top_width_eco,synth_cells,10854
mxu_top_width_eco,timed_endpoints,34261
mxu_top_width_eco,wire_length_um,339073
