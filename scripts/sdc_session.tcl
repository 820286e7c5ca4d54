# Hand-off constraints in a session of the views alone

# Read the kit's and the views' files, and nothing else
foreach liberty $::env(SBT_LIBERTY) {
    puts "sdc_session: read $liberty"
    read_liberty $liberty
}
set views $::env(SBT_VIEWS)
puts "sdc_session: read $views/sbt_top.v"
read_verilog $views/sbt_top.v
link_design sbt_top
set ::sbt_corner $::env(SBT_CORNER)
set sdc $views/sbt_top_$::env(SBT_MODE).sdc
puts "sdc_session: read $sdc with sbt_corner $::sbt_corner"
read_sdc $sdc
puts "sdc_session: read $views/sbt_top.spef"
read_spef $views/sbt_top.spef

# Report what the constraints hold
# The input delay check is left out, because the asynchronous resets carry a maximum
# delay instead.
puts "sdc_session: check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "sdc_session: check_setup done"
foreach clock [all_clocks] {
    puts [format "sdc_session: clock %s period %.3f ns, %s" [get_name $clock] [get_property $clock period] \
        [expr {[$clock is_propagated] ? "propagated" : "ideal"}]]
}
foreach {delay check} {max setup min hold} {
    puts [format "sdc_session: worst %s slack %.3f ns" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    set end [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -sort_by_slack] 0]
    puts [format "sdc_session: worst input %s slack %.3f ns" $check [get_property $end slack]]
    set end [lindex [find_timing_paths -to [all_outputs] -path_delay $delay -sort_by_slack] 0]
    puts [format "sdc_session: worst output %s slack %.3f ns" $check [get_property $end slack]]
}
foreach port {scan_en scan_mode} {
    puts "sdc_session: $port case value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]"
}

# Keep the constraints as the timer holds them
write_sdc -no_timestamp $::env(SBT_WRITE_SDC)
puts "sdc_session: done"
