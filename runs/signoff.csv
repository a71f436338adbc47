name,figure,value
galena_ime,bench_cycles,23006
galena_ime,bench_vector_interval,3
galena_ime,cell_area_um2,13055.6
galena_ime,core_area_um2,38668.5
galena_ime,die_area_um2,40422.8
galena_ime,excepted_endpoints,23394
galena_ime,exceptions,16
galena_ime,hold_slack_ns,0.002085
galena_ime,max_delays_ns,15.941
galena_ime,period_ns,0.941
galena_ime,power_mw,64.6914
galena_ime,setup_slack_ns,0.017703
galena_ime,synth_cells,89590
galena_ime,timed_endpoints,51814
galena_ime,wire_length_um,527269
