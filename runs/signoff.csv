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
clutter_engine_1g2,bench_chirp_cycles,2587
clutter_engine_1g2,bench_full_end_ns,110541
clutter_engine_1g2,bench_full_start_ns,107207
clutter_engine_1g2,bench_idle_end_ns,117461
clutter_engine_1g2,bench_idle_start_ns,114125
clutter_engine_1g2,bench_r10_chirp_cycles,2582
clutter_engine_1g2,bench_road_chirp_cycles,2582
clutter_engine_1g2,bench_s2_chirp_cycles,2587
clutter_engine_1g2,cell_area_um2,15643.6
clutter_engine_1g2,core_area_um2,47309.4
clutter_engine_1g2,die_area_um2,49261.4
clutter_engine_1g2,excepted_endpoints,354
clutter_engine_1g2,exceptions,15
clutter_engine_1g2,hold_slack_ns,0.010749
clutter_engine_1g2,max_delays_ns,1.833
clutter_engine_1g2,period_ns,0.833
clutter_engine_1g2,power_mw,56.5779
clutter_engine_1g2,setup_slack_ns,0.05322
clutter_engine_1g2,synth_cells,86658
clutter_engine_1g2,timed_endpoints,61313
clutter_engine_1g2,wire_length_um,1.01633e+06
clutter_engine_eco1,bench_chirp_cycles,2587
clutter_engine_eco1,bench_full_end_ns,130533
clutter_engine_eco1,bench_full_start_ns,126536
clutter_engine_eco1,bench_idle_end_ns,138825
clutter_engine_eco1,bench_idle_start_ns,134825
clutter_engine_eco1,bench_r10_chirp_cycles,2582
clutter_engine_eco1,bench_road_chirp_cycles,2582
clutter_engine_eco1,bench_s2_chirp_cycles,2587
clutter_engine_eco1,cell_area_um2,15305.9
clutter_engine_eco1,core_area_um2,47309.4
clutter_engine_eco1,die_area_um2,49261.4
clutter_engine_eco1,excepted_endpoints,354
clutter_engine_eco1,exceptions,15
clutter_engine_eco1,hold_slack_ns,0.011118
clutter_engine_eco1,max_delays_ns,1
clutter_engine_eco1,period_ns,1
clutter_engine_eco1,power_mw,47.2878
clutter_engine_eco1,setup_slack_ns,0.096348
clutter_engine_eco1,synth_cells,86478
clutter_engine_eco1,timed_endpoints,61313
clutter_engine_eco1,wire_length_um,1.05062e+06
