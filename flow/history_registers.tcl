# History register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the banks
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SBT_MACRO)
            && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
set bank_count [dict size $banks]

# Find the read registers and their banks
# Bit k of bank b captures A_DOUT[k] of bank b's macro. The pairing is read from the
# netlist, so that a register sits under the pin that drives it. The tie cells on the
# flops' reset pins carry the flops' names too and are passed over.
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_history\.g_bank\\?\[([0-9]+)\\?\]\.read_register\\?\[([0-9]+)\\?\]} [$inst getName] -> bank bit]
            || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(SBT_MACRO)} {
            set pin $iterm
        }
    }
    if {$pin eq "" || [[$pin getMTerm] getName] ne "A_DOUT\[$bit\]"} {
        utl::error FLW 941 "history_registers: [$inst getName] is not driven by A_DOUT\[$bit\] of a bank"
    }
    lappend registers [list $inst $bit $pin]
}
if {[llength $registers] != $bank_count * 64} {
    utl::error FLW 942 "history_registers: found [llength $registers] bank read registers, not [expr {$bank_count * 64}]"
}

# Find the rows next to a pin edge
# The rows of the pin channel that lie nearest the macro, within reach of x, nearest first.
proc channel_rows {block macro x} {
    set box [$macro getBBox]
    set pin_edge [expr {[[[$macro findITerm A_CLK] getBBox] yMin] == [$box yMin] ? "south" : "north"}]
    set found {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $x || [$row_box xMax] < $x} {
            continue
        }
        if {$pin_edge eq "south" && [$row_box yMax] <= [$box yMin]} {
            lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {$pin_edge eq "north" && [$row_box yMin] >= [$box yMax]} {
            lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Place each register under its pin
# A flop is wider than the pin pitch, so even bits take the row nearest the macro and odd
# bits the row behind it. The registers stay locked through placement and repair.
set farthest 0.0
foreach entry $registers {
    lassign $entry inst bit pin
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set rows [channel_rows $block [$pin getInst] $pin_x]
    if {[llength $rows] < 2} {
        utl::error FLW 943 "history_registers: no two rows beside the pins of [[$pin getInst] getName]"
    }
    set row [lindex $rows [expr {$bit % 2}]]
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + round(($pin_x - $width / 2.0 - $origin_x) / double($site)) * $site}]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $pin_x, $pin_x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax]))}]
    set farthest [expr {max($farthest, hypot($dx, $dy) / $dbu)}]
}
puts [format "history_registers: %d registers placed under their pins, the farthest %.1f um from its pin" \
    [llength $registers] $farthest]

# Find the mux register
set mux_register [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_history\.read_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && [$inst findITerm D] ne "NULL"} {
        dict set mux_register $bit $inst
    }
}
if {[dict size $mux_register] != 64} {
    utl::error FLW 944 "history_registers: found [dict size $mux_register] mux register bits, not 64"
}

# Find the column gaps on the middle band
# The north block's first gap lies between the lower rows of its first two pairs, banks
# 0 and 2. The south block has a gap of its own when it holds two pairs or more.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_lower {}
set south_upper {}
dict for {index macro} $banks {
    set box [$macro getBBox]
    if {$index % 2 == 0 && [$box yMin] > $middle} {
        lappend north_lower [list [$box xMin] $macro]
    } elseif {$index % 2 == 1 && [$box yMax] < $middle} {
        lappend south_upper [list [$box xMin] $macro]
    }
}
set north_lower [lmap entry [lsort -integer -index 0 $north_lower] {lindex $entry 1}]
set south_upper [lmap entry [lsort -integer -index 0 $south_upper] {lindex $entry 1}]
if {[llength $north_lower] < 2} {
    utl::error FLW 945 "history_registers: the north block has no column gap"
}
set gap_centre [expr {([[[lindex $north_lower 0] getBBox] xMax] + [[[lindex $north_lower 1] getBBox] xMin]) / 2}]
set mouth [expr {round($::env(SBT_GAP_MOUTH) * $dbu)}]
set top_y [expr {[[[lindex $north_lower 0] getBBox] yMin] - $mouth}]
set bottom_y [expr {[[[lindex $south_upper 0] getBBox] yMax] + $mouth}]
set balanced [expr {[llength $south_upper] >= 2}]

# Place the mux register in the middle band under the column gap
# Left free, it follows the north banks into their pin channel and draws the voter
# after it, which overflowed the channel at the gap. Its 64 bits stand in eight columns
# of eight, a flop's width apart and on every other row, so that the select before it
# and the voter's data register can sit between them. With one south pair it sits at
# the top of the band under the north gap, and with a south gap as well it sits halfway
# between the two mouths, so that both blocks' read buses are equally long.
set width [[[dict get $mux_register 0] getMaster] getWidth]
set pitch [expr {2 * $width}]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top_y && [$box yMin] >= $bottom_y
            && [$box xMin] <= $gap_centre - 4 * $pitch && [$box xMax] >= $gap_centre + 4 * $pitch} {
        lappend band_rows [list [$box yMin] $row]
    }
}
set band_rows [lmap entry [lsort -integer -decreasing -index 0 $band_rows] {lindex $entry 1}]
set first_row 2
if {$balanced} {
    set first_row [expr {max(0, [llength $band_rows] / 2 - 8)}]
}
for {set bit 0} {$bit < 64} {incr bit} {
    set inst [dict get $mux_register $bit]
    set row [lindex $band_rows [expr {2 * ($bit / 8) + $first_row}]]
    set site [$row getSpacing]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$gap_centre + ($bit % 8 - 4) * $pitch + $width / 2}]
    set x [expr {$origin_x + round(($x - $origin_x) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
}
puts [format "history_registers: mux register in 8 columns of 8 under the column gap at x %.1f um, y %.1f to %.1f um" \
    [expr {$gap_centre / double($dbu)}] [expr {[[[dict get $mux_register 63] getBBox] yMin] / double($dbu)}] \
    [expr {[[[dict get $mux_register 0] getBBox] yMax] / double($dbu)}]]
