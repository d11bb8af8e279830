name,figure,value
clutter_engine,bench_chirp_cycles,2587
clutter_engine,bench_full_end_ns,130533
clutter_engine,bench_full_start_ns,126536
clutter_engine,bench_idle_end_ns,138825
clutter_engine,bench_idle_start_ns,134825
clutter_engine,bench_r10_chirp_cycles,2582
clutter_engine,bench_road_chirp_cycles,2582
clutter_engine,bench_s2_chirp_cycles,2587
clutter_engine,cell_area_um2,15224.3
clutter_engine,core_area_um2,47309.4
clutter_engine,die_area_um2,49261.4
clutter_engine,excepted_endpoints,354
clutter_engine,exceptions,15
clutter_engine,hold_slack_ns,0.009176
clutter_engine,max_delays_ns,1
clutter_engine,period_ns,1
clutter_engine,power_mw,47.2468
clutter_engine,setup_slack_ns,0.096677
clutter_engine,synth_cells,87630
clutter_engine,timed_endpoints,61247
clutter_engine,wire_length_um,1.02908e+06
clutter_engine_1g2,bench_chirp_cycles,2591
clutter_engine_1g2,bench_full_end_ns,110541
clutter_engine_1g2,bench_full_start_ns,107207
clutter_engine_1g2,bench_idle_end_ns,117461
clutter_engine_1g2,bench_idle_start_ns,114125
clutter_engine_1g2,bench_r10_chirp_cycles,2582
clutter_engine_1g2,bench_road_chirp_cycles,2582
clutter_engine_1g2,bench_s2_chirp_cycles,2587
clutter_engine_1g2,bench_side_chirp_cycles,2591
clutter_engine_1g2,cell_area_um2,19629.1
clutter_engine_1g2,core_area_um2,47309.4
clutter_engine_1g2,die_area_um2,49261.4
clutter_engine_1g2,excepted_endpoints,356
clutter_engine_1g2,exceptions,19
clutter_engine_1g2,hold_slack_ns,0.009967
clutter_engine_1g2,max_delays_ns,3.083
clutter_engine_1g2,period_ns,0.833
clutter_engine_1g2,power_mw,58.2062
clutter_engine_1g2,setup_slack_ns,0.033766
clutter_engine_1g2,synth_cells,107351
clutter_engine_1g2,timed_endpoints,72532
clutter_engine_1g2,wire_length_um,1.15825e+06
clutter_engine_eco1,bench_chirp_cycles,2591
clutter_engine_eco1,bench_full_end_ns,130533
clutter_engine_eco1,bench_full_start_ns,126536
clutter_engine_eco1,bench_idle_end_ns,138825
clutter_engine_eco1,bench_idle_start_ns,134825
clutter_engine_eco1,bench_r10_chirp_cycles,2582
clutter_engine_eco1,bench_road_chirp_cycles,2582
clutter_engine_eco1,bench_s2_chirp_cycles,2587
clutter_engine_eco1,bench_side_chirp_cycles,2591
clutter_engine_eco1,cell_area_um2,18419.1
clutter_engine_eco1,core_area_um2,47309.4
clutter_engine_eco1,die_area_um2,49261.4
clutter_engine_eco1,excepted_endpoints,358
clutter_engine_eco1,exceptions,19
clutter_engine_eco1,hold_slack_ns,0.013703
clutter_engine_eco1,max_delays_ns,1.5
clutter_engine_eco1,period_ns,1
clutter_engine_eco1,power_mw,48.746
clutter_engine_eco1,setup_slack_ns,0.071165
clutter_engine_eco1,synth_cells,105992
clutter_engine_eco1,timed_endpoints,72533
clutter_engine_eco1,wire_length_um,1.15459e+06
