name,figure,value
sbt,bench_cycles_per_sample,4
sbt,bench_full_history_from_ns,1.82865e+07
sbt,bench_full_history_to_ns,1.85716e+07
sbt,bench_history_read_cycles,4
sbt,cell_area_um2,993653
sbt,core_area_um2,3.49796e+06
sbt,die_area_um2,3.58115e+06
sbt,excepted_endpoints,5424
sbt,exceptions,10
sbt,hold_slack_ns,0.082008
sbt,max_delays_ns,68.7
sbt,period_ns,8.7
sbt,power_mw,64.079
sbt,setup_slack_ns,0.712351
sbt,synth_cells,53777
sbt,timed_endpoints,35421
sbt,wire_length_um,3.65155e+06
sbt4,bench_cycles_per_sample,4
sbt4,bench_full_history_from_ns,1.82888e+07
sbt4,bench_full_history_to_ns,1.85738e+07
sbt4,bench_history_read_cycles,4
sbt4,cell_area_um2,1.23913e+06
sbt4,core_area_um2,4.49568e+06
sbt4,die_area_um2,4.58994e+06
sbt4,excepted_endpoints,6638
sbt4,exceptions,10
sbt4,hold_slack_ns,0.092484
sbt4,max_delays_ns,68.7
sbt4,period_ns,8.7
sbt4,power_mw,79.3746
sbt4,setup_slack_ns,0.979343
sbt4,synth_cells,65638
sbt4,timed_endpoints,44453
sbt4,wire_length_um,4.76855e+06
sbt4_compact,bench_cycles_per_sample,4
sbt4_compact,bench_full_history_from_ns,1.82888e+07
sbt4_compact,bench_full_history_to_ns,1.85738e+07
sbt4_compact,bench_history_read_cycles,4
sbt4_compact,cell_area_um2,1.22309e+06
sbt4_compact,core_area_um2,3.60273e+06
sbt4_compact,die_area_um2,3.68715e+06
sbt4_compact,excepted_endpoints,6686
sbt4_compact,exceptions,10
sbt4_compact,hold_slack_ns,0.070551
sbt4_compact,max_delays_ns,68.7
sbt4_compact,period_ns,8.7
sbt4_compact,power_mw,79.1466
sbt4_compact,setup_slack_ns,0.348799
sbt4_compact,synth_cells,65736
sbt4_compact,timed_endpoints,44501
sbt4_compact,wire_length_um,4.70819e+06
sbt4_eco1,bench_cycles_per_sample,4
sbt4_eco1,bench_full_history_from_ns,1.82888e+07
sbt4_eco1,bench_full_history_to_ns,1.85738e+07
sbt4_eco1,bench_history_read_cycles,4
sbt4_eco1,cell_area_um2,1.24041e+06
sbt4_eco1,core_area_um2,4.49568e+06
sbt4_eco1,die_area_um2,4.58994e+06
sbt4_eco1,excepted_endpoints,6686
sbt4_eco1,exceptions,10
sbt4_eco1,hold_slack_ns,0.092534
sbt4_eco1,max_delays_ns,68.7
sbt4_eco1,period_ns,8.7
sbt4_eco1,power_mw,79.407
sbt4_eco1,setup_slack_ns,0.97219
sbt4_eco1,synth_cells,65736
sbt4_eco1,timed_endpoints,44501
sbt4_eco1,wire_length_um,4.78523e+06
sbt4_lp,bench_cycles_per_sample,4
sbt4_lp,bench_full_history_from_ns,1.82888e+07
sbt4_lp,bench_full_history_to_ns,1.85738e+07
sbt4_lp,bench_history_read_cycles,4
sbt4_lp,cell_area_um2,1.13503e+06
sbt4_lp,core_area_um2,3.60273e+06
sbt4_lp,die_area_um2,3.68715e+06
sbt4_lp,excepted_endpoints,6686
sbt4_lp,exceptions,10
sbt4_lp,hold_slack_ns,0.063932
sbt4_lp,max_delays_ns,68.7
sbt4_lp,period_ns,8.7
sbt4_lp,power_mw,40.4109
sbt4_lp,setup_slack_ns,0.271011
sbt4_lp,synth_cells,51979
sbt4_lp,timed_endpoints,46571
sbt4_lp,wire_length_um,4.43259e+06
