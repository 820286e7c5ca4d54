# Floorplan and scan check

set failures 0
proc pass {item text} {
    puts "check: pass $item: $text"
}
proc fail {item text} {
    global failures
    incr failures
    puts "check: FAIL $item: $text"
}

# Read the flow settings
set settings [dict create]
set file [open $::env(SBT_CONFIG)]
while {[gets $file line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "check: the flow settings have no $name"
    }
    dict get $settings $name
}

# Read the placed design
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
puts "check: $::env(SBT_DEF) against [file tail $::env(SBT_CONFIG)] and [file tail $::env(SBT_PIN_ORDER)]"

# Outline and aspect
set die [$block getDieArea]
lassign [setting CORE_AREA] core_lx core_ly core_ux core_uy
lassign [setting DIE_AREA] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {abs([um [$die xMax]] - $die_ux) > 0.01 || abs([um [$die yMax]] - $die_uy) > 0.01} {
    fail outline "DEF die [um [$die xMax]] x [um [$die yMax]] um differs from DIE_AREA"
} else {
    pass outline "die $die_ux x $die_uy um as set"
}
if {abs($aspect - 1.5) > 0.005} {
    fail aspect [format "core %.2f x %.2f um is %.3f:1, not 1.5:1" $core_width $core_height $aspect]
} else {
    pass aspect [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# Macros and their orientation
set macro_master [setting SBT_MACRO]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
if {[llength $macros] != 6} {
    fail macros "[llength $macros] macros of $macro_master, not 6"
}

# Utilization
set std_area $::env(SBT_STD_AREA)
set start [expr {100.0 * ($std_area + $macro_area) / $core_area}]
if {abs($start - 52.0) > 1.0} {
    fail utilization [format "starting utilization %.1f%%, not 52%%" $start]
} else {
    pass utilization [format "starting utilization %.1f%% (synthesized cells with scan flops and macros)" $start]
}
set placed_area $macro_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "check: placed utilization %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# Find which edge a macro's pins face
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    if {[$pin yMin] == [$box yMin]} {
        return south
    }
    if {[$pin yMax] == [$box yMax]} {
        return north
    }
    return none
}

set halo [setting SBT_MACRO_HALO]
set channel [setting SBT_PIN_CHANNEL]
set gap [setting SBT_COLUMN_GAP]
set west_region [setting SBT_WEST_REGION]
set gcell [setting SBT_GCELL]
set banks [dict create]
foreach inst $macros {
    if {[regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_lx - 0.01 || [um [$box yMin]] < $core_ly - 0.01
            || [um [$box xMax]] > $core_ux + 0.01 || [um [$box yMax]] > $core_uy + 0.01} {
        fail macros "[$inst getName] lies outside the core"
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5}} {
    fail macros "banks [lsort -integer [dict keys $banks]] found, not 0 to 5"
    puts "check_floorplan: $failures failures"
    exit 1
}

# Outline each block
# Channels 0 and 1 (banks 0 to 3) form the north block and channel 2 (banks 4 and 5)
# the south block.
proc outline {banks indices} {
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    foreach index $indices {
        set box [[dict get $banks $index] getBBox]
        set lx [expr {min($lx, [um [$box xMin]])}]
        set ly [expr {min($ly, [um [$box yMin]])}]
        set ux [expr {max($ux, [um [$box xMax]])}]
        set uy [expr {max($uy, [um [$box yMax]])}]
    }
    list $lx $ly $ux $uy
}
lassign [outline $banks {0 1 2 3}] north_lx north_ly north_ux north_uy
lassign [outline $banks {4 5}] south_lx south_ly south_ux south_uy
set first_macro_x $north_lx
set block_faults 0
if {$north_lx - $core_lx < $west_region || $north_lx - $core_lx > $west_region + $gcell} {
    fail macros [format "the north block starts %.1f um from the west core edge, not %s" [expr {$north_lx - $core_lx}] $west_region]
    incr block_faults
}
if {abs($north_uy - $core_uy) > 0.01 || abs($south_ly - $core_ly) > 0.01} {
    fail macros [format "the blocks end %.2f um from the north edge and %.2f um from the south edge, not on them" \
        [expr {$core_uy - $north_uy}] [expr {$south_ly - $core_ly}]]
    incr block_faults
}

# Centre the south pair under the column gap
set west_edge [um [[[dict get $banks 0] getBBox] xMax]]
set east_edge [um [[[dict get $banks 2] getBBox] xMin]]
set gap_centre [expr {($west_edge + $east_edge) / 2.0}]
set south_centre [expr {($south_lx + $south_ux) / 2.0}]
if {abs($south_centre - $gap_centre) > $gcell} {
    fail macros [format "the south pair is centred at %.2f um, not under the column gap at %.2f um" $south_centre $gap_centre]
    incr block_faults
}

# Keep the middle band near 600 um
# The band holds the channels, the voter and the record queue, and was sized for them.
set band [expr {$north_ly - $south_uy}]
if {$band < 550.0 || $band > 650.0} {
    fail macros [format "middle band of %.1f um, not about 600 um" $band]
    incr block_faults
}
if {!$block_faults} {
    pass macros [format "north block %.1f um from the west core edge, south pair %.2f um off the gap centre, middle band %.1f um" \
        [expr {$north_lx - $core_lx}] [expr {$south_centre - $gap_centre}] $band]
}

# Check each facing pair across its pin channel
set faced 0
for {set pair 0} {$pair < 3} {incr pair} {
    set lower [dict get $banks [expr {2 * $pair}]]
    set upper [dict get $banks [expr {2 * $pair + 1}]]
    if {[[$lower getBBox] yMin] > [[$upper getBBox] yMin]} {
        lassign [list $upper $lower] lower upper
    }
    set below [$lower getBBox]
    set above [$upper getBBox]
    set space [expr {[um [$above yMin]] - [um [$below yMax]]}]
    if {[$below xMin] != [$above xMin]} {
        fail orientation "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] are not in one column"
    } elseif {[pin_edge $lower] ne "north" || [pin_edge $upper] ne "south"} {
        fail orientation "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] do not face each other ([$lower getOrient] pins [pin_edge $lower], [$upper getOrient] pins [pin_edge $upper])"
    } elseif {$space < $channel || $space > $channel + 8} {
        fail orientation [format "pin channel of banks %d and %d is %.2f um, not %s" [expr {2 * $pair}] [expr {2 * $pair + 1}] $space $channel]
    } else {
        incr faced
    }
}
if {$faced == 3} {
    pass orientation "three facing pairs, every pin edge on its channel"
}

# Check the column gaps
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set next [$other getBBox]
        if {[$next yMin] == [$box yMin] && [$next xMin] > [$box xMax]} {
            set space [expr {[um [$next xMin]] - [um [$box xMax]]}]
            if {$space < $gap - 0.01 || $space > $gap + $gcell} {
                fail gaps [format "column gap of %.2f um, not %s to a gcell more" $space $gap]
            }
        }
    }
}

# Bank read registers beside their pins
# Each must lie within 50 um of the A_DOUT pin that drives it, for the read path's
# margin. The mux register must lie in the middle band.
set read_registers 0
set far_registers 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_history\.g_bank\\?\[([0-9]+)\\?\]\.read_register\\?\[([0-9]+)\\?\]} [$inst getName] -> index bit]
            || [$inst findITerm D] eq "NULL"} {
        continue
    }
    incr read_registers
    set pin [[dict get $banks $index] findITerm "A_DOUT\[$bit\]"]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax]))}]
    set distance [um [expr {hypot($dx, $dy)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 50.0} {
        incr far_registers
    }
    if {[[[dict get $banks $index] findITerm "A_DOUT\[$bit\]"] getNet] ne [[$inst findITerm D] getNet]} {
        fail registers "[$inst getName] does not capture A_DOUT\[$bit\] of bank $index"
    }
}
set mux_outside 0
set mux_bits 0
foreach inst [$block getInsts] {
    if {[regexp {^u_history\.read_data\\?\[[0-9]+\\?\]} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        incr mux_bits
        set box [$inst getBBox]
        if {[um [$box yMin]] < $south_uy || [um [$box yMax]] > $north_ly} {
            incr mux_outside
        }
    }
}
if {$read_registers != 6 * 64 || $far_registers || $mux_bits != 64 || $mux_outside} {
    fail registers [format "%d of %d bank read registers over 50 um from their pins (the farthest %.1f um), %d of %d mux register bits outside the middle band" \
        $far_registers $read_registers $farthest $mux_outside $mux_bits]
} else {
    pass registers [format "%d bank read registers within %.1f um of their pins, the mux register in the middle band" \
        $read_registers $farthest]
}

# Keep-outs
set rows_near 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        set halo_dbu [expr {round($halo * $dbu) - 1}]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
                && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            incr rows_near
        }
    }
}
set cells_near 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - round($halo * $dbu) + 1 && [$box xMin] < [$keep xMax] + round($halo * $dbu) - 1
                && [$box yMax] > [$keep yMin] - round($halo * $dbu) + 1 && [$box yMin] < [$keep yMax] + round($halo * $dbu) - 1} {
            incr cells_near
        }
    }
}
set gap_blockages 0
set gap_rows 0
foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [um [$keep getDX]] < $gap - 0.01
            || [um [$keep getDX]] > $gap + $gcell} {
        continue
    }
    incr gap_blockages
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr gap_rows
        }
    }
}
if {$rows_near || $cells_near} {
    fail keepouts "$rows_near rows and $cells_near cells inside the $halo um halo of a macro"
} elseif {$gap_blockages != 1 || $gap_rows} {
    fail keepouts "$gap_blockages hard blockages over the column gap, not 1, with $gap_rows rows under them"
} else {
    pass keepouts "no row or cell within $halo um of a macro, the column gap blocked and free of rows"
}

# Read the pin order
set order [dict create west {} east {} north {}]
set file [open $::env(SBT_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    lassign $line edge pin
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pin -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend order $edge "$base\[$bit\]"
        }
    } else {
        dict lappend order $edge $pin
    }
}
close $file

# Pin sides and order
set south_block_top 0
set north_block_bottom 1e9
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box yMin]] < ($core_ly + $core_uy) / 2} {
        set south_block_top [expr {max($south_block_top, [um [$box yMax]])}]
    } else {
        set north_block_bottom [expr {min($north_block_bottom, [um [$box yMin]])}]
    }
}
set pin_faults 0
dict for {edge pins} $order {
    set previous -1e9
    foreach name $pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail pins "$name is no port"
            incr pin_faults
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y}
            north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x}
        }
        if {!$on_edge} {
            fail pins "$name is not on the $edge edge"
            incr pin_faults
        } elseif {$along <= $previous} {
            fail pins "$name is out of order on the $edge edge"
            incr pin_faults
        } elseif {$edge eq "north" && $x >= $first_macro_x} {
            fail pins "$name is over a macro, not over the west region"
            incr pin_faults
        } elseif {$edge eq "east" && ($y <= $south_block_top || $y >= $north_block_bottom)} {
            fail pins "$name is outside the middle band"
            incr pin_faults
        } elseif {$layer ni {Metal2 Metal3}} {
            fail pins "$name is on $layer"
            incr pin_faults
        }
        set previous $along
    }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
if {abs($clock_y - ($core_ly + $core_uy) / 2) > 1.0} {
    fail pins [format "clk at %.2f um, not at mid-height" $clock_y]
    incr pin_faults
}
if {!$pin_faults} {
    pass pins "[llength [concat {*}[dict values $order]]] pins on their edges in order, clk at mid-height"
}

# Find the clock port behind a clock pin
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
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
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Find the pins and output ports that a net reaches through buffers and inverters
# Each load comes with the count of inverters on its way, whose parity must be even.
proc reach {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port:[$bterm getName] "" $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match "sg13g2_inv_*" $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$inverted + 1}]
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName] $inverted]
            }
        }
    }
    return $found
}

# Find the scan data pins and scan outputs that a net reaches
proc scan_loads {net} {
    set found {}
    foreach load [reach $net] {
        lassign $load inst pin inverted
        if {$pin eq "SCD" || [string match port:scan_out* $inst]} {
            lappend found $inst
        }
        if {($pin eq "SCD" || [string match port:scan_out* $inst]) && $inverted % 2} {
            fail chains "an odd number of inverters leads to [expr {$pin eq "SCD" ? [$inst getName] : $inst}]"
        }
    }
    return $found
}

# Scan flops only
set twins [dict create]
set file [open $::env(SBT_SCAN_CELLS)]
while {[gets $file line] >= 0} {
    set words [regsub {#.*} $line {}]
    if {[llength $words] == 2} {
        dict set twins {*}$words
    }
}
close $file
set scan_masters [dict values $twins]
set scan_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
        incr plain
    } elseif {$master in $scan_masters} {
        dict set scan_flops $inst [clock_root [$inst findITerm CLK]]
    }
}
if {$plain} {
    fail scan "$plain plain flops left"
} else {
    pass scan "[dict size $scan_flops] flops, all scan flops"
}

# Trace the chains
set clock_chains [setting SBT_CLK_CHAINS]
set apb_chain [setting SBT_PCLK_CHAIN]
set seen [dict create]
set lengths {}
set chain_faults 0
foreach index [concat $clock_chains $apb_chain] {
    set clock [expr {$index in $clock_chains ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            fail chains "chain $index splits or stops after [llength $next] loads at $length flops"
            incr chain_faults
            break
        }
        set next [lindex $next 0]
        if {$next eq "port:scan_out\[$index\]"} {
            break
        }
        if {[string match port:* $next]} {
            fail chains "chain $index reaches [string range $next 5 end]"
            incr chain_faults
            break
        }
        if {[dict exists $seen $next]} {
            fail chains "[$next getName] is on two chains or twice on one"
            incr chain_faults
            break
        }
        dict set seen $next $index
        if {[dict get $scan_flops $next] ne $clock} {
            fail chains "chain $index holds [$next getName] on [dict get $scan_flops $next], not $clock"
            incr chain_faults
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    puts "check: chain $index, $length flops on $clock"

    # End on no synchronizer first stage
    if {$last ne ""} {
        set loads {}
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend loads [$iterm getInst]
            }
        }
        set source_net [[$last findITerm D] getNet]
        set foreign 0
        foreach iterm [$source_net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $scan_flops [$iterm getInst]]
                    && [dict get $scan_flops [$iterm getInst]] ne $clock} {
                set foreign 1
            }
        }
        if {$foreign && [llength $loads] == 1} {
            fail chains "chain $index ends on the synchronizer first stage [$last getName]"
            incr chain_faults
        }
    }
}
if {[dict size $seen] != [dict size $scan_flops]} {
    fail chains "[dict size $seen] of [dict size $scan_flops] scan flops are on a chain"
    incr chain_faults
}
set clock_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 2} {
    fail chains "clk chains of $clock_lengths flops are not balanced"
    incr chain_faults
}
if {!$chain_faults} {
    pass chains "[llength $lengths] chains hold every scan flop, 0 to 6 on clk ($clock_lengths), $apb_chain on pclk"
}

# Scan enable tree
set enabled 0
set wrong 0
foreach load [reach [[$block findBTerm scan_en] getNet]] {
    lassign $load inst pin inverted
    if {$pin eq "SCE" && [dict exists $scan_flops $inst]} {
        incr [expr {$inverted % 2 ? "wrong" : "enabled"}]
    }
}
set port_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enabled != [dict size $scan_flops]} {
    fail scan_en "[expr {[dict size $scan_flops] - $enabled}] scan flops not enabled by scan_en ($wrong inverted)"
} elseif {$port_fanout > 8} {
    fail scan_en "the scan_en port drives $port_fanout loads with no buffer tree"
} else {
    pass scan_en "scan_en reaches every scan flop through a buffer tree, the port drives $port_fanout loads"
}

# Routing layers and grid
set layer_faults 0
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
    fail layers "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not within Metal1 to Metal5"
    incr layer_faults
}
set top_pins 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail layers "$name has a wire on TopMetal2"
                incr layer_faults
            }
        }
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                incr top_pins
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        fail layers "signal net [$net getName] has special wires"
        incr layer_faults
    }
}
if {!$top_pins} {
    fail layers "no supply pin on TopMetal1"
    incr layer_faults
}
set strapped 0
foreach inst $macros {
    set keep [$inst getBBox]
    foreach swire [[$block findNet VDD] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"
                    && [$wire yMin] >= [$keep yMin] && [$wire yMax] <= [$keep yMax]
                    && [$wire xMin] < [$keep xMax] && [$wire xMax] > [$keep xMin]} {
                incr strapped
                break
            }
        }
    }
}
if {$strapped != [llength $macros]} {
    fail layers "[expr {[llength $macros] - $strapped}] macros without Metal5 straps"
    incr layer_faults
}
if {!$layer_faults} {
    pass layers "signals on Metal2 to Metal5, supply pins on TopMetal1 ($top_pins), Metal5 straps over every macro, no TopMetal2"
}

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
