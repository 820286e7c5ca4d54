# Port buffers

# Give every signal port a buffer of its own
# The ports are buffered before the scan chains are stitched, so the scan ports stay bare,
# and a few inputs are passed over. A port that meets anything but one buffer gets one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set added 0
set ports {}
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
    lappend ports $bterm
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

# Collect the cells already locked in the rows
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        lappend locked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set occupied [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach cell $locked {
        lassign $cell lx ly ux uy
        if {$ly < [$box yMax] && $uy > [$box yMin] && $lx < [$box xMax] && $ux > [$box xMin]} {
            lappend spans [list $lx $ux]
        }
    }
    dict set occupied [$row getName] $spans
}

# Measure the gap between a pin and a cell
proc pin_distance {pin lx ly ux uy} {
    set dx [expr {max(0, max($lx - [$pin xMax], [$pin xMin] - $ux))}]
    set dy [expr {max(0, max($ly - [$pin yMax], [$pin yMin] - $uy))}]
    expr {hypot($dx, $dy)}
}

# Find the free site nearest a pin in one row
proc nearest_site {row spans pin room reach} {
    set box [$row getBBox]
    set site [$row getSpacing]
    set origin_x [lindex [$row getOrigin] 0]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set first [expr {$origin_x + round(($centre - $room / 2.0 - $origin_x) / double($site)) * $site}]
    set first [expr {max([$box xMin], min($first, [$box xMax] - $room))}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
            if {$x < [$box xMin] || $x + $room > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $room > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $x
            }
        }
    }
    return ""
}

# Place each port's buffer beside its pin and lock it
# Left to the placer, a buffer follows its loads, as far as 870 um into the block, and the
# neighbour's driver or receiver then sees that wire as well. Each buffer takes the free
# site nearest its pin in the rows next to the edge, and neighbours on a pitch shorter
# than a row share a row side by side. Repair may still size a buffer up in place, and
# some APB inputs have taken an sg13g2_buf_8, so each buffer keeps the room of one. The
# north pins, on a narrower pitch than that, then fill two rows.
set room [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]
set reach [expr {40 * $dbu}]
set farthest 0.0
set farthest_port ""
foreach bterm $ports {
    set name [$bterm getName]
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set size [expr {max($room, $width)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[pin_distance $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > $reach} {
            continue
        }
        set x [nearest_site $row [dict get $occupied [$row getName]] $pin $size $reach]
        if {$x eq ""} {
            continue
        }
        set distance [pin_distance $pin $x [$box yMin] [expr {$x + $width}] [$box yMax]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $x]
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "port_buffers: no free site within [expr {$reach / $dbu}] um of $name"
    }
    lassign $best distance row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    dict lappend occupied [$row getName] [list $x [expr {$x + $size}]]
    if {$distance / $dbu > $farthest} {
        set farthest [expr {$distance / $dbu}]
        set farthest_port $name
    }
}
puts [format "port_buffers: %d buffers locked beside their pins, the farthest %.1f um from its pin (%s)" \
    [llength $ports] $farthest $farthest_port]

# Share the macros' tie cells where the level asks for it
if {[info exists ::env(SBT_MACRO_TIE_FANOUT)] && $::env(SBT_MACRO_TIE_FANOUT) ne ""} {
    source [file join [file dirname [info script]] macro_ties.tcl]
}
