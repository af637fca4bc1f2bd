name,figure,value
pdec_engine,bench_engine_cycles_per_candidate,1914
pdec_engine,cell_area_um2,11675.4
pdec_engine,core_area_um2,37064.9
pdec_engine,die_area_um2,37918.5
pdec_engine,excepted_endpoints,0
pdec_engine,exceptions,4
pdec_engine,hold_slack_ns,0.015907
pdec_engine,period_ns,0.943
pdec_engine,power_mw,83.1166
pdec_engine,setup_slack_ns,0.030818
pdec_engine,synth_cells,69779
pdec_engine,timed_endpoints,44092
pdec_engine,wire_length_um,665201
pdec_top,bench_engine_cycles_per_candidate,1914
pdec_top,cell_area_um2,3165.36
pdec_top,core_area_um2,315230
pdec_top,die_area_um2,317809
pdec_top,excepted_endpoints,4
pdec_top,exceptions,6
pdec_top,hold_slack_ns,0.009633
pdec_top,max_delays_ns,0.943
pdec_top,period_ns,0.943
pdec_top,power_mw,500.734
pdec_top,setup_slack_ns,0.032791
pdec_top,synth_cells,8317
pdec_top,timed_endpoints,19223
pdec_top,wire_length_um,343830
