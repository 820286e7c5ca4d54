name,figure,value
sbt,bench_cycles_per_sample,4
sbt,cell_area_um2,990697
sbt,core_area_um2,3.49796e+06
sbt,die_area_um2,3.58115e+06
sbt,excepted_endpoints,5424
sbt,exceptions,10
sbt,hold_slack_ns,0.086482
sbt,max_delays_ns,68.7
sbt,period_ns,8.7
sbt,power_mw,55.8124
sbt,setup_slack_ns,0.777556
sbt,synth_cells,53581
sbt,timed_endpoints,35517
sbt,wire_length_um,3.4345e+06
