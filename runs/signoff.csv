name,figure,value
laiwu_gemv,bench_chunk_cycles,3312
laiwu_gemv,bench_lanes,12
laiwu_gemv,cell_area_um2,10150
laiwu_gemv,chunk_cycles_over_bound,-1021.33
laiwu_gemv,core_area_um2,31160.4
laiwu_gemv,die_area_um2,32146
laiwu_gemv,excepted_endpoints,380
laiwu_gemv,exceptions,16
laiwu_gemv,hold_slack_ns,0.000638
laiwu_gemv,max_delays_ns,10.833
laiwu_gemv,period_ns,0.833
laiwu_gemv,power_mw,95.4344
laiwu_gemv,setup_slack_ns,0.003981
laiwu_gemv,synth_cells,64201
laiwu_gemv,timed_endpoints,46554
laiwu_gemv,wire_length_um,439564
