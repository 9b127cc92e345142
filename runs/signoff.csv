name,figure,value
cvb,bench_latency_cycles,14
cvb,bench_strip_cycles,2032
cvb,cell_area_um2,1713.59
cvb,core_area_um2,100320
cvb,die_area_um2,101063
cvb,excepted_endpoints,96
cvb,exceptions,4
cvb,hold_slack_ns,0.014524
cvb,period_ns,0.889
cvb,power_mw,187.257
cvb,setup_slack_ns,0.054024
cvb,synth_cells,4919
cvb,timed_endpoints,11488
cvb,wire_length_um,167342
cvb_eco,bench_latency_cycles,14
cvb_eco,bench_strip_cycles,2032
cvb_eco,cell_area_um2,1713.59
cvb_eco,core_area_um2,100320
cvb_eco,die_area_um2,101063
cvb_eco,excepted_endpoints,96
cvb_eco,exceptions,4
cvb_eco,hold_slack_ns,0.014524
cvb_eco,period_ns,0.889
cvb_eco,power_mw,187.308
cvb_eco,setup_slack_ns,0.054024
cvb_eco,synth_cells,4919
cvb_eco,timed_endpoints,11488
cvb_eco,wire_length_um,167342
cvb_lp,bench_latency_cycles,14
cvb_lp,bench_strip_cycles,2032
cvb_lp,cell_area_um2,1713.59
cvb_lp,core_area_um2,100320
cvb_lp,die_area_um2,101063
cvb_lp,excepted_endpoints,96
cvb_lp,exceptions,4
cvb_lp,hold_slack_ns,0.015604
cvb_lp,period_ns,0.889
cvb_lp,power_mw,186.396
cvb_lp,setup_slack_ns,0.052686
cvb_lp,std_cell_leakage_mw,0.00212377
cvb_lp,synth_cells,4919
cvb_lp,timed_endpoints,11488
cvb_lp,wire_length_um,167342
cvb_tile,bench_latency_cycles,14
cvb_tile,bench_strip_cycles,2032
cvb_tile,cell_area_um2,3225.62
cvb_tile,core_area_um2,5440.56
cvb_tile,die_area_um2,5619.77
cvb_tile,excepted_endpoints,0
cvb_tile,exceptions,2
cvb_tile,hold_slack_ns,0.013322
cvb_tile,period_ns,0.889
cvb_tile,power_mw,7.30883
cvb_tile,setup_slack_ns,0.041106
cvb_tile,synth_cells,19920
cvb_tile,timed_endpoints,12352
cvb_tile,wire_length_um,97604.4
cvb_tile_eco,bench_latency_cycles,14
cvb_tile_eco,bench_strip_cycles,2032
cvb_tile_eco,cell_area_um2,3231.69
cvb_tile_eco,core_area_um2,5440.56
cvb_tile_eco,die_area_um2,5619.77
cvb_tile_eco,excepted_endpoints,0
cvb_tile_eco,exceptions,2
cvb_tile_eco,hold_slack_ns,0.013322
cvb_tile_eco,period_ns,0.889
cvb_tile_eco,power_mw,7.32167
cvb_tile_eco,setup_slack_ns,0.041106
cvb_tile_eco,synth_cells,19760
cvb_tile_eco,timed_endpoints,12352
cvb_tile_eco,wire_length_um,98436.5
cvb_tile_lp,bench_latency_cycles,14
cvb_tile_lp,bench_strip_cycles,2032
cvb_tile_lp,cell_area_um2,3231.69
cvb_tile_lp,core_area_um2,5440.56
cvb_tile_lp,die_area_um2,5619.77
cvb_tile_lp,excepted_endpoints,0
cvb_tile_lp,exceptions,2
cvb_tile_lp,hold_slack_ns,0.014018
cvb_tile_lp,period_ns,0.889
cvb_tile_lp,power_mw,7.16364
cvb_tile_lp,setup_slack_ns,0.035146
cvb_tile_lp,std_cell_leakage_mw,0.00561511
cvb_tile_lp,synth_cells,19760
cvb_tile_lp,timed_endpoints,12352
cvb_tile_lp,wire_length_um,98436.5
cvb_writer,bench_strip_cycles,2032
cvb_writer,cell_area_um2,3408.53
cvb_writer,core_area_um2,50209.4
cvb_writer,die_area_um2,50695.8
cvb_writer,excepted_endpoints,16
cvb_writer,exceptions,3
cvb_writer,hold_slack_ns,0.015102
cvb_writer,period_ns,0.889
cvb_writer,power_mw,111.411
cvb_writer,setup_slack_ns,0.045713
cvb_writer,synth_cells,13210
cvb_writer,timed_endpoints,22242
cvb_writer,wire_length_um,526915
cvb_writer_lp,bench_strip_cycles,2032
cvb_writer_lp,cell_area_um2,3408.53
cvb_writer_lp,core_area_um2,50209.4
cvb_writer_lp,die_area_um2,50695.8
cvb_writer_lp,excepted_endpoints,16
cvb_writer_lp,exceptions,3
cvb_writer_lp,hold_slack_ns,0.015505
cvb_writer_lp,period_ns,0.889
cvb_writer_lp,power_mw,111.172
cvb_writer_lp,setup_slack_ns,0.045884
cvb_writer_lp,std_cell_leakage_mw,0.00248769
cvb_writer_lp,synth_cells,13210
cvb_writer_lp,timed_endpoints,22242
cvb_writer_lp,wire_length_um,526915
