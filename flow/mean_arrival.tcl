# Mean clock arrival of the routed block

foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(SBT_NETLIST)
link_design sbt_top

# Read the constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SBT_MODE)
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SBT_SPEF)

# Print each clock's mean arrival at its registers
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    puts [format "mean_arrival: %s %s %s %.4f" $::env(SBT_MODE) $::env(SBT_CORNER) $name $arrival]
}

# Print the worst slacks, of all paths and of the port paths
foreach {delay check} {max setup min hold} {
    puts [format "mean_arrival: worst %s slack %.3f ns" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    set end [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -sort_by_slack] 0]
    puts [format "mean_arrival: worst input %s slack %.3f ns" $check [get_property $end slack]]
    set end [lindex [find_timing_paths -to [all_outputs] -path_delay $delay -sort_by_slack] 0]
    puts [format "mean_arrival: worst output %s slack %.3f ns" $check [get_property $end slack]]
}

# Keep the constraints as the timer holds them
if {[info exists ::env(SBT_WRITE_SDC)]} {
    write_sdc -no_timestamp $::env(SBT_WRITE_SDC)
    puts "mean_arrival: wrote $::env(SBT_WRITE_SDC)"
}
