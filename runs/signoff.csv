name,figure,value
galena_ime,bench_cycles,22921
galena_ime,bench_vector_interval,3
galena_ime,cell_area_um2,12973.9
galena_ime,core_area_um2,38668.5
galena_ime,die_area_um2,40422.8
galena_ime,excepted_endpoints,23236
galena_ime,exceptions,16
galena_ime,hold_slack_ns,0.004106
galena_ime,max_delays_ns,15.941
galena_ime,period_ns,0.941
galena_ime,power_mw,64.3552
galena_ime,setup_slack_ns,0.020363
galena_ime,synth_cells,89323
galena_ime,timed_endpoints,51598
galena_ime,wire_length_um,518685
