name,figure,value
fracture_engine,bench_cycles,21383
fracture_engine,bench_shots_per_kcycle,777
fracture_engine,bench_small_shots_per_kcycle,62
fracture_engine,cell_area_um2,952117
fracture_engine,core_area_um2,4.09179e+06
fracture_engine,die_area_um2,4.18e+06
fracture_engine,excepted_endpoints,6673
fracture_engine,exceptions,19
fracture_engine,hold_slack_ns,0.03125
fracture_engine,max_delays_ns,88.821
fracture_engine,period_ns,7.407
fracture_engine,power_mw,67.3893
fracture_engine,setup_slack_ns,0.010603
fracture_engine,synth_cells,45326
fracture_engine,timed_endpoints,41656
fracture_engine,wire_length_um,3.94568e+06
fracture_engine_revb,bench_cycles,21383
fracture_engine_revb,bench_shots_per_kcycle,777
fracture_engine_revb,bench_small_shots_per_kcycle,62
fracture_engine_revb,cell_area_um2,952134
fracture_engine_revb,core_area_um2,3.95047e+06
fracture_engine_revb,die_area_um2,4.0128e+06
fracture_engine_revb,excepted_endpoints,6673
fracture_engine_revb,exceptions,19
fracture_engine_revb,hold_slack_ns,0.03125
fracture_engine_revb,max_delays_ns,88.821
fracture_engine_revb,period_ns,7.407
fracture_engine_revb,power_mw,67.3888
fracture_engine_revb,setup_slack_ns,0.010603
fracture_engine_revb,synth_cells,45326
fracture_engine_revb,timed_endpoints,41656
fracture_engine_revb,wire_length_um,3.93877e+06
