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
# A later file overrides an earlier one, as make reads them.
set settings [dict create]
foreach path $::env(SBT_CONFIG) {
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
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
puts "check: $::env(SBT_DEF) against [join [lmap path $::env(SBT_CONFIG) {file tail $path}] {, }] and [file tail $::env(SBT_PIN_ORDER)]"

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
# Each channel keeps its history in one facing pair of banks.
set macro_master [setting SBT_MACRO]
set bank_count [expr {2 * [setting SBT_CHANNELS]}]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
if {[llength $macros] != $bank_count} {
    fail macros "[llength $macros] macros of $macro_master, not $bank_count"
}

# Utilization
set std_area $::env(SBT_STD_AREA)
set start [expr {100.0 * ($std_area + $macro_area) / $core_area}]
set want 52.0
if {[dict exists $settings SBT_START_UTILIZATION]} {
    set want [expr {100.0 * [setting SBT_START_UTILIZATION]}]
}
if {[dict exists $settings SBT_OUTLINE_FROM]} {
    # A level that keeps another level's outline has its die and core, and no more
    # cells than the utilization that outline was derived at.
    set from [setting SBT_OUTLINE_FROM]
    set path [file join [file dirname [lindex $::env(SBT_CONFIG) end]] $from.mk]
    set file [open $path]
    set other [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set other $name $value
        }
    }
    close $file
    foreach name {DIE_AREA CORE_AREA} {
        if {![dict exists $other $name] || [dict get $other $name] ne [setting $name]} {
            fail outline_from "$name differs from that of $from"
        } else {
            pass outline_from "$name [setting $name] as at $from"
        }
    }
    if {$start > $want + 1.0} {
        fail utilization [format "starting utilization %.1f%%, above the %g%% of %s's outline" $start $want $from]
    } else {
        pass utilization [format "starting utilization %.1f%% in %s's outline, derived at %g%%" $start $from $want]
    }
} elseif {abs($start - $want) > 1.0} {
    fail utilization [format "starting utilization %.1f%%, not %g%%" $start $want]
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
set mouth [setting SBT_GAP_MOUTH]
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
set expected {}
for {set index 0} {$index < $bank_count} {incr index} {
    lappend expected $index
}
if {[lsort -integer [dict keys $banks]] ne $expected || $bank_count < 4} {
    fail macros "banks [lsort -integer [dict keys $banks]] found, not 0 to [expr {$bank_count - 1}] in two blocks"
    puts "check_floorplan: $failures failures"
    exit 1
}

# Split the pairs into blocks
# Banks 2c and 2c+1 are channel c's pair. The first half of the pairs, rounded up, forms
# the north block and the rest the south block.
set pairs [expr {$bank_count / 2}]
set north_pairs [expr {($pairs + 1) / 2}]
set south_pairs [expr {$pairs - $north_pairs}]
set north_banks {}
set south_banks {}
dict for {index inst} $banks {
    if {$index < 2 * $north_pairs} {
        lappend north_banks $index
    } else {
        lappend south_banks $index
    }
}

# Outline each block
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
lassign [outline $banks $north_banks] north_lx north_ly north_ux north_uy
lassign [outline $banks $south_banks] south_lx south_ly south_ux south_uy
set first_macro_x [expr {min($north_lx, $south_lx)}]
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

# Centre the south block under the north block
# With two north pairs the north block's centre is its column gap's.
set north_centre [expr {($north_lx + $north_ux) / 2.0}]
set south_centre [expr {($south_lx + $south_ux) / 2.0}]
if {abs($south_centre - $north_centre) > $gcell} {
    fail macros [format "the south block is centred at %.2f um, not under the north block at %.2f um" $south_centre $north_centre]
    incr block_faults
}

# Keep the middle band in its window
# The band holds the channels, the voter and the record queue, and was sized for them.
lassign [setting SBT_MIDDLE_BAND] band_min band_max
set band [expr {$north_ly - $south_uy}]
if {$band < $band_min || $band > $band_max} {
    fail macros [format "middle band of %.1f um, not %s to %s um" $band $band_min $band_max]
    incr block_faults
}
if {!$block_faults} {
    pass macros [format "%d banks, %d pairs north and %d south, north block %.1f um from the west core edge, south block %.2f um off its centre, middle band %.1f um" \
        $bank_count $north_pairs $south_pairs [expr {$north_lx - $core_lx}] [expr {$south_centre - $north_centre}] $band]
}

# Check each facing pair across its pin channel
# The even bank takes the lower row and the odd bank the upper row.
set faced 0
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    set lower [dict get $banks $even]
    set upper [dict get $banks $odd]
    set below [$lower getBBox]
    set above [$upper getBBox]
    set space [expr {[um [$above yMin]] - [um [$below yMax]]}]
    set side [expr {$pair < $north_pairs ? "north" : "south"}]
    if {[$below xMin] != [$above xMin]} {
        fail orientation "banks $even and $odd are not in one column"
    } elseif {[$below yMin] > [$above yMin]} {
        fail orientation "bank $even lies above bank $odd"
    } elseif {($side eq "north") != ([um [$below yMin]] > $middle_y)} {
        fail orientation "banks $even and $odd are not in the $side block"
    } elseif {[pin_edge $lower] ne "north" || [pin_edge $upper] ne "south"} {
        fail orientation "banks $even and $odd do not face each other ([$lower getOrient] pins [pin_edge $lower], [$upper getOrient] pins [pin_edge $upper])"
    } elseif {$space < $channel || $space > $channel + 8} {
        fail orientation [format "pin channel of banks %d and %d is %.2f um, not %s" $even $odd $space $channel]
    } else {
        incr faced
    }
}
if {$faced == $pairs} {
    pass orientation "$pairs facing pairs, every pin edge on its channel"
}

# Check the column gaps
# Neighbouring columns of a block stand one gap apart in both rows. The gaps between the
# lower rows of the north block and the upper rows of the south block open onto the band.
set column_gaps {}
foreach {side indices} [list north $north_banks south $south_banks] {
    foreach parity {0 1} {
        set row {}
        foreach index $indices {
            if {$index % 2 == $parity} {
                set box [[dict get $banks $index] getBBox]
                lappend row [list [$box xMin] [$box xMax]]
            }
        }
        set row [lsort -integer -index 0 $row]
        for {set column 1} {$column < [llength $row]} {incr column} {
            set west_ux [lindex $row [expr {$column - 1}] 1]
            set east_lx [lindex $row $column 0]
            set space [expr {[um $east_lx] - [um $west_ux]}]
            if {$space < $gap - 0.01 || $space > $gap + $gcell} {
                fail gaps [format "column gap of %.2f um, not %s to a gcell more" $space $gap]
            }
            if {($side eq "north") == ($parity == 0)} {
                lappend column_gaps [list $side $west_ux $east_lx]
            }
        }
    }
}
if {[llength $column_gaps] != $pairs - 2} {
    fail gaps "[llength $column_gaps] column gaps, not [expr {$pairs - 2}]"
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
set mux_ly 1e12
set mux_uy -1e12
foreach inst [$block getInsts] {
    if {[regexp {^u_history\.read_data\\?\[[0-9]+\\?\]} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        incr mux_bits
        set box [$inst getBBox]
        if {[um [$box yMin]] < $south_uy || [um [$box yMax]] > $north_ly} {
            incr mux_outside
        }
        set mux_ly [expr {min($mux_ly, [um [$box yMin]])}]
        set mux_uy [expr {max($mux_uy, [um [$box yMax]])}]
    }
}
if {$read_registers != $bank_count * 64 || $far_registers || $mux_bits != 64 || $mux_outside} {
    fail registers [format "%d of %d bank read registers over 50 um from their pins (the farthest %.1f um), %d of %d mux register bits outside the middle band" \
        $far_registers $read_registers $farthest $mux_outside $mux_bits]
} else {
    pass registers [format "%d bank read registers within %.1f um of their pins, the mux register in the middle band" \
        $read_registers $farthest]
}

# Balance the mux register between the blocks
# With a column gap in each block the register sits halfway between the two mouths, so
# that both read buses are equally long. It stands on whole rows counted down from the
# north mouth, which puts its centre up to two rows off the band's centre, so 20 um is
# allowed, about 5% of the run from either mouth to the register.
if {$south_pairs >= 2 && $mux_bits} {
    set band_centre [expr {($south_uy + $north_ly) / 2.0}]
    set offset [expr {($mux_ly + $mux_uy) / 2.0 - $band_centre}]
    if {abs($offset) > 20.0} {
        fail registers [format "the mux register is centred %.1f um from the middle band's centre at %.1f um, not within 20 um" \
            $offset $band_centre]
    } else {
        pass registers [format "the mux register is centred %.1f um from the middle band's centre" $offset]
    }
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
set gap_blockages {}
set gap_rows 0
foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [um [$keep getDX]] < $gap - 0.01
            || [um [$keep getDX]] > $gap + $gcell} {
        continue
    }
    lappend gap_blockages $keep
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr gap_rows
        }
    }
}

# Block each column gap and its mouth
# A gap's blockage spans it from the block's outer core edge and reaches the mouth's
# depth into the middle band.
set open_gaps {}
foreach entry $column_gaps {
    lassign $entry side west_ux east_lx
    if {$side eq "north"} {
        set want_ly [expr {$north_ly - $mouth}]
        set want_uy $north_uy
    } else {
        set want_ly $south_ly
        set want_uy [expr {$south_uy + $mouth}]
    }
    set found 0
    foreach keep $gap_blockages {
        if {abs([um [$keep xMin]] - [um $west_ux]) < 0.01 && abs([um [$keep xMax]] - [um $east_lx]) < 0.01
                && abs([um [$keep yMin]] - $want_ly) < 0.01 && abs([um [$keep yMax]] - $want_uy) < 0.01} {
            set found 1
        }
    }
    if {!$found} {
        lappend open_gaps [format "%s gap at %.2f to %.2f um" $side [um $west_ux] [um $east_lx]]
    }
}
if {$rows_near || $cells_near} {
    fail keepouts "$rows_near rows and $cells_near cells inside the $halo um halo of a macro"
} elseif {[llength $gap_blockages] != [llength $column_gaps] || $gap_rows} {
    fail keepouts "[llength $gap_blockages] hard blockages over the column gaps, not [llength $column_gaps], with $gap_rows rows under them"
} elseif {[llength $open_gaps]} {
    fail keepouts "no hard blockage with the $mouth um mouth over the [join $open_gaps { and the }]"
} else {
    set gaps_text [expr {[llength $column_gaps] == 1 ? "the column gap" : "[llength $column_gaps] column gaps"}]
    pass keepouts "no row or cell within $halo um of a macro, $gaps_text blocked with the $mouth um mouth and free of rows"
}

# Keep logic out of the pin channels where the level asks for it
# Each block's pin channel carries a soft blockage across the block's width, clear of
# the macros by the level's distance.
if {[dict exists $settings SBT_PIN_CHANNEL_KEEPOUT]} {
    set clear [setting SBT_PIN_CHANNEL_KEEPOUT]
    set open_channels {}
    foreach side {north south} pair [list 0 $north_pairs] {
        set below [[dict get $banks [expr {2 * $pair}]] getBBox]
        set above [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
        set want [list [expr {$side eq "north" ? $north_lx : $south_lx}] [expr {[um [$below yMax]] + $clear}] \
            [expr {$side eq "north" ? $north_ux : $south_ux}] [expr {[um [$above yMin]] - $clear}]]
        set found 0
        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            set have [list [um [$keep xMin]] [um [$keep yMin]] [um [$keep xMax]] [um [$keep yMax]]]
            if {[$blockage isSoft] && [llength [lmap a $have b $want {expr {abs($a - $b) < 0.01 ? [continue] : 1}}]] == 0} {
                set found 1
            }
        }
        if {!$found} {
            lappend open_channels [format "%s pin channel (%.2f %.2f) to (%.2f %.2f) um" $side {*}$want]
        }
    }
    if {[llength $open_channels]} {
        fail keepouts "no soft blockage over the [join $open_channels { or the }]"
    } else {
        pass keepouts "both pin channels kept free by soft blockages $clear um clear of the macros"
    }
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

# North pins at their pitch from the west corner
set pitch [setting SBT_NORTH_PIN_PITCH]
set start_x [expr {$core_lx + [setting SBT_NORTH_PIN_START]}]
set index 0
set off_pitch {}
foreach name [dict get $order north] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($x - ($start_x + $index * $pitch)) > 0.24} {
            lappend off_pitch [format "%s at %.2f um" $name $x]
        }
    }
    incr index
}
if {[llength $off_pitch]} {
    fail pins [format "%d north pins off the %s um pitch from %.2f um, first %s" [llength $off_pitch] $pitch $start_x \
        [lindex $off_pitch 0]]
    incr pin_faults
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
    pass chains "[llength $lengths] chains hold every scan flop, [lindex $clock_chains 0] to [lindex $clock_chains end] on clk ($clock_lengths), $apb_chain on pclk"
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

# Clock gates and their test enables
# The RTL's own gates are the cells named u_gate.u_cell, and every other gate cell was
# inferred by synthesis. Each gate must take scan_en on SCE, or the flops behind it stop
# while the chains shift.
set tested [dict create]
foreach load [reach [[$block findBTerm scan_en] getNet]] {
    lassign $load inst pin inverted
    if {$pin eq "SCE" && !($inverted % 2)} {
        dict set tested $inst 1
    }
}
set rtl_gates 0
set inferred_gates 0
set gated_flops 0
set untested {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    if {![dict exists $tested $inst]} {
        set net [[$inst findITerm SCE] getNet]
        lappend untested "[$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    if {[string match {*u_gate.u_cell} [$inst getName]]} {
        incr rtl_gates
        continue
    }
    incr inferred_gates
    foreach load [reach [[$inst findITerm GCLK] getNet]] {
        lassign $load flop pin
        if {$pin eq "CLK" && [dict exists $scan_flops $flop]} {
            incr gated_flops
        }
    }
}
set gates [expr {$rtl_gates + $inferred_gates}]
if {$inferred_gates} {
    puts "check: $inferred_gates inferred clock gates in front of $gated_flops of [dict size $scan_flops] flops"
} else {
    puts "check: no inferred clock gates"
}
set inferring [expr {[dict exists $settings SBT_INFERRED_GATES] && [setting SBT_INFERRED_GATES] eq "1"}]
if {[llength $untested]} {
    fail clock_gates "[llength $untested] of $gates clock gates with the test enable off scan_en, first [lindex $untested 0]"
} elseif {$inferring && !$inferred_gates} {
    fail clock_gates "the level infers clock gates, but none is in the layout"
} elseif {$inferred_gates} {
    pass clock_gates "$inferred_gates inferred and $rtl_gates RTL clock gates, every test enable on scan_en"
} else {
    pass clock_gates "$rtl_gates RTL clock gates, none inferred, every test enable on scan_en"
}

# Port buffers beside their pins
# Every signal port but the clocks meets one buffer of its own. The core lies 10.08 um
# inside the die on the west and east edges and 11.34 um on the north edge, so a buffer
# in the row next to its pin is about 10 um from it. The bound of 20 um leaves room for
# neighbours sharing a row, and 20 um of wire adds about 3.7 fF, 5% of the smallest port
# wire load (73 fF on the west and east edges).
set clock_ports [lsort -unique [lsearch -all -inline -not -exact [dict values $scan_flops] ""]]
set port_bound 20.0
set buffered 0
set unused {}
set worst 0.0
set worst_port ""
set port_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        lappend unused $name
        continue
    }
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
            || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        fail port_buffers "$name meets [llength $iterms] cells and [llength [$net getBTerms]] ports, not one buffer"
        incr port_faults
        continue
    }
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    set distance [um [expr {hypot($dx, $dy)}]]
    if {$distance > $worst} {
        set worst $distance
        set worst_port $name
    }
    if {$distance > $port_bound} {
        fail port_buffers [format "%s meets its buffer %s %.1f um from its pin, over %.0f um" \
            $name [$inst getName] $distance $port_bound]
        incr port_faults
    }
    incr buffered
}
puts [format "check: port buffers, the farthest %.1f um from its pin (%s)" $worst $worst_port]
if {[llength $unused]} {
    puts "check: [llength $unused] ports meet no cell and have no buffer: [join $unused {, }]"
}
if {!$buffered} {
    fail port_buffers "no buffered port found"
} elseif {!$port_faults} {
    pass port_buffers [format "%d ports meet one buffer each within %.1f um of the pin, clocks %s left to the chip's tree" \
        $buffered $worst [join $clock_ports { and }]]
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
