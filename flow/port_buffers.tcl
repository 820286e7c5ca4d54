# Port buffers

# Give every signal port a buffer of its own
# The ports are buffered before the scan chains are stitched, so the scan ports stay bare,
# and a few inputs are passed over. A port that meets anything but one buffer gets one.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
            && [string match "sg13g2_buf_*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports $name] \
            -buffer_name port_buffer -net_name port_net
    }
    incr added
}
puts "port_buffers: $added ports buffered"
