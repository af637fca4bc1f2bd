name,figure,value
pdec_engine,bench_engine_cycles_per_candidate,1969
pdec_engine,cell_area_um2,12295.9
pdec_engine,core_area_um2,37064.9
pdec_engine,die_area_um2,37918.5
pdec_engine,excepted_endpoints,0
pdec_engine,exceptions,4
pdec_engine,hold_slack_ns,0.016996
pdec_engine,period_ns,0.943
pdec_engine,power_mw,84.0594
pdec_engine,setup_slack_ns,0.03789
pdec_engine,synth_cells,69685
pdec_engine,timed_endpoints,44092
pdec_engine,wire_length_um,668416
pdec_top,bench_engine_cycles_per_candidate,1969
pdec_top,cell_area_um2,3795.89
pdec_top,core_area_um2,268203
pdec_top,die_area_um2,317809
pdec_top,excepted_endpoints,4
pdec_top,exceptions,6
pdec_top,hold_slack_ns,0.023343
pdec_top,max_delays_ns,0.943
pdec_top,period_ns,0.943
pdec_top,power_mw,507.323
pdec_top,setup_slack_ns,0.050619
pdec_top,synth_cells,8292
pdec_top,timed_endpoints,19401
pdec_top,wire_length_um,380773
