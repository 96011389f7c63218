name,figure,value
shikoku_idu,bench_issue_latency_cycles,8
shikoku_idu,bench_stream_cycles,507
shikoku_idu,cell_area_um2,10678.3
shikoku_idu,core_area_um2,27010.6
shikoku_idu,die_area_um2,28479.9
shikoku_idu,excepted_endpoints,580
shikoku_idu,exceptions,20
shikoku_idu,hold_slack_ns,0.0045
shikoku_idu,max_delays_ns,16.111
shikoku_idu,period_ns,1.111
shikoku_idu,power_mw,39.2483
shikoku_idu,setup_slack_ns,0.01615
shikoku_idu,synth_cells,74455
shikoku_idu,timed_endpoints,37650
shikoku_idu,wire_length_um,801404
shikoku_idu_stall,bench_issue_latency_cycles,8
shikoku_idu_stall,bench_power_window_end_ns,1483.87
shikoku_idu_stall,bench_stream_cycles,507
shikoku_idu_stall,cell_area_um2,10807.1
shikoku_idu_stall,core_area_um2,27010.6
shikoku_idu_stall,die_area_um2,28479.9
shikoku_idu_stall,excepted_endpoints,580
shikoku_idu_stall,exceptions,20
shikoku_idu_stall,hold_slack_ns,0.008586
shikoku_idu_stall,max_delays_ns,16.111
shikoku_idu_stall,period_ns,1.111
shikoku_idu_stall,power_mw,39.6563
shikoku_idu_stall,setup_slack_ns,0.016007
shikoku_idu_stall,synth_cells,75064
shikoku_idu_stall,timed_endpoints,38242
shikoku_idu_stall,wire_length_um,809299
