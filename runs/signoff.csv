name,figure,value
cvb_tile,bench_latency_cycles,14
cvb_tile,bench_strip_cycles,2032
cvb_tile,cell_area_um2,3189.84
cvb_tile,core_area_um2,5413.26
cvb_tile,die_area_um2,5592.3
cvb_tile,excepted_endpoints,0
cvb_tile,exceptions,2
cvb_tile,hold_slack_ns,0.011901
cvb_tile,period_ns,0.889
cvb_tile,power_mw,7.01322
cvb_tile,setup_slack_ns,0.040234
cvb_tile,synth_cells,19839
cvb_tile,timed_endpoints,12352
cvb_tile,wire_length_um,97118.8
cvb_writer,bench_latency_cycles,14
cvb_writer,bench_strip_cycles,2032
cvb_writer,cell_area_um2,3354.27
cvb_writer,core_area_um2,48056.7
cvb_writer,die_area_um2,48532
cvb_writer,excepted_endpoints,0
cvb_writer,exceptions,2
cvb_writer,hold_slack_ns,0.007845
cvb_writer,period_ns,0.889
cvb_writer,power_mw,106.127
cvb_writer,setup_slack_ns,-0.083928
cvb_writer,synth_cells,13141
cvb_writer,timed_endpoints,20058
cvb_writer,wire_length_um,605586
