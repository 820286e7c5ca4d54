# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_chains $::env(SBT_CLK_CHAINS)
set apb_chain $::env(SBT_PCLK_CHAIN)
set strip_height [expr {$::env(SBT_SCAN_STRIP) * $dbu}]

# Find the clock port behind a clock pin
# The walk goes back through clock gates and buffers to the port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Find the cell that drives a net, through buffers
proc net_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Collect the scan flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk pclk}} {
        utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from '$root', not clk or pclk"
    }
    dict set domain $inst $root
    lappend flops $inst
}

# Pair each synchronizer's first stage with the stage after it
# A first stage takes its data from another clock, a port or a tie cell and feeds one
# flop of its own clock. The two stay next to each other in one chain, so that the
# first stage's output reaches only the second stage and no chain ends on it.
set follower [dict create]
set led [dict create]
foreach inst $flops {
    set source [net_driver [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        continue
    }
    if {$source ne "port"} {
        set source_master [[$source getMaster] getName]
        set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
        if {!$foreign && ![string match "sg13g2_tie*" $source_master]} {
            continue
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
        continue
    }
    set next [[lindex $loads 0] getInst]
    set same_clock [expr {[dict exists $domain $next] && [dict get $domain $next] eq [dict get $domain $inst]}]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && $same_clock && ![dict exists $led $next]} {
        dict set follower $inst $next
        dict set led $next $inst
    }
}
puts "scan_stitch: [dict size $follower] synchronizer pairs kept together"

# Order the flops of one clock along a serpentine of strips
# The strips run east and west, so that a chain never climbs across a macro block, where
# no upright wire can pass, and leaves the column gaps to the block's own wires.
proc serpentine {items strip_height} {
    set keyed {}
    foreach inst $items {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / $strip_height)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $y $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
        lindex $entry 3
    }
}

# Cut one clock's flops into chains of even length
proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set filled 0
    set index 1
    foreach unit $units {
        lappend chain {*}$unit
        incr filled [llength $unit]
        if {$index < $count && $filled >= $index * $total / double($count)} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

proc units_of {items follower led} {
    set units {}
    foreach inst $items {
        if {[dict exists $led $inst]} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} {
            lappend unit [dict get $follower [lindex $unit end]]
        }
        lappend units $unit
    }
    return $units
}

set clk_flops [serpentine [dict keys [dict filter $domain value clk]] $strip_height]
set pclk_flops [serpentine [dict keys [dict filter $domain value pclk]] $strip_height]
set chains [cut_chains [units_of $clk_flops $follower $led] [llength $clock_chains]]
lappend chains {*}[cut_chains [units_of $pclk_flops $follower $led] 1]
set ports [concat $clock_chains $apb_chain]

# Give a port a net of its own
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 932 "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Free a scan output from its tie cell
proc free_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == [llength $ties] && ![llength [$net getBTerms]]} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Give a flop output a net
proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
foreach chain $chains index $ports {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $block $inst]
    }
    free_port $block "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    set first [lindex $chain 0]
    puts "scan_stitch: chain $index, [llength $chain] flops on [dict get $domain $first]"
}
