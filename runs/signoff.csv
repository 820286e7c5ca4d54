name,figure,value
sbt,bench_cycles_per_sample,4
sbt,bench_full_history_from_ns,1.82865e+07
sbt,bench_full_history_to_ns,1.85716e+07
sbt,bench_history_read_cycles,4
sbt,cell_area_um2,990309
sbt,core_area_um2,3.49796e+06
sbt,die_area_um2,3.58115e+06
sbt,excepted_endpoints,5424
sbt,exceptions,10
sbt,hold_slack_ns,0.077166
sbt,max_delays_ns,68.7
sbt,period_ns,8.7
sbt,power_mw,62.9837
sbt,setup_slack_ns,1.00784
sbt,synth_cells,53777
sbt,timed_endpoints,35421
sbt,wire_length_um,3.65334e+06
