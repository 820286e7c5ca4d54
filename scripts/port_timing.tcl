# Port timing of the routed block at one corner

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SBT_DEF)
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SBT_SPEF)
puts "port_timing: $::env(SBT_CORNER) corner, [file tail $::env(SBT_DEF)] with [file tail $::env(SBT_SPEF)] and [file tail $::env(SBT_SDC)]"

# Print one figure in ns
proc figure {port kind clock transition value} {
    puts [format "port_timing: %s %s %s %s %.5f" $port $kind $clock $transition $value]
}

# Measure each sampled port
# An input's setup and hold are its worst margins against the clock, counted from the
# port and from the clock port as a timing model counts them. An output's clock-to-output
# is its arrival after the launching edge.
foreach name $::env(SBT_PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
        puts "port_timing: FAIL no port $name"
        continue
    }
    set direction [get_property $port direction]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach transition {rise fall} {
            if {$direction eq "input"} {
                foreach {kind delay} {setup max hold min} {
                    set ends [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay -sort_by_slack]
                    set end [lindex $ends 0]
                    if {$end eq "" || ![$end is_check]} {
                        continue
                    }
                    set start [get_property [lindex [get_property $end points] 0] arrival]
                    set data [expr {[$end data_arrival_time] * 1e9 - $start}]
                    set latency [expr {[$end target_clk_delay] * 1e9}]
                    set margin [expr {[$end margin] * 1e9}]
                    if {$kind eq "setup"} {
                        figure $name $kind $clock_name $transition [expr {$data - $latency + $margin}]
                    } else {
                        figure $name $kind $clock_name $transition [expr {$latency - $data + $margin}]
                    }
                }
            } else {
                set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
                foreach {kind delay} {late max early min} {
                    set end [lindex [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay -sort_by_slack] 0]
                    if {$end eq ""} {
                        continue
                    }
                    figure $name $kind $clock_name $transition [expr {[$end data_arrival_time] * 1e9 - $edge}]
                }
            }
        }
    }
}
puts "port_timing: done"
