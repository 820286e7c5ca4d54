# History bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the banks by master
set master_name $::env(SBT_MACRO)
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
        continue
    }
    set name [$inst getName]
    if {![regexp {\\?\[([0-9]+)\\?\]} $name -> index]} {
        utl::error FLW 901 "macro_place: no bank index in $name"
    }
    if {[dict exists $banks $index]} {
        utl::error FLW 902 "macro_place: bank $index found twice ($name)"
    }
    dict set banks $index $inst
}
set count [dict size $banks]
set expected {}
for {set index 0} {$index < $count} {incr index} {
    lappend expected $index
}
if {$count == 0 || $count % 2 || [lsort -integer [dict keys $banks]] ne $expected} {
    utl::error FLW 903 "macro_place: banks [lsort -integer [dict keys $banks]] found, not 0 to an odd number"
}

# Split the pairs into two blocks
# Channel c keeps its history in banks 2c and 2c+1, one facing pair. The first half of
# the pairs forms the north block and the rest the south block, one column a pair.
set pairs [expr {$count / 2}]
set north_pairs [expr {($pairs + 1) / 2}]
set south_pairs [expr {$pairs - $north_pairs}]
puts "macro_place: $count banks, $north_pairs pairs in the north block and $south_pairs in the south block"

# Derive the slots
# A block's outer row sits on the core edge, and its inner row faces it across the pin
# channel. The pins lie on the bottom edge in R0, so every row whose pin channel lies
# above it is mirrored (MX).
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SBT_PIN_CHANNEL)
set gcell $::env(SBT_GCELL)

# Fit the columns to the router's gcells
# A gcell that a macro edge cuts keeps only a sliver of its tracks, and the router then
# overflows it at the gap. So the gap is whole gcells wide and its edges lie on gcell
# lines.
set gap [expr {ceil($::env(SBT_COLUMN_GAP) / $gcell - 1e-6) * $gcell}]
set west_x [expr {ceil(($core_lx + $::env(SBT_WEST_REGION) + $width) / $gcell - 1e-6) * $gcell - $width}]
set north_width [expr {$north_pairs * $width + ($north_pairs - 1) * $gap}]
set south_width [expr {$south_pairs * $width + ($south_pairs - 1) * $gap}]

# Centre the south block under the north block
# Its offset from the routing tracks is kept equal to the north block's, so that its
# pins meet the tracks as theirs do.
set site 0.48
set south_x [expr {$west_x + round(($north_width - $south_width) / 2.0 / $site) * $site}]

# Keep the inner rows' pins in free gcells
# The pins of an inner row lie 1 um inside the gcell line that the row's pin edge just
# crosses, so that the gcell holding them is nearly free of the macro.
set south_outer_y $core_ly
set south_inner_y [expr {ceil(($core_ly + $height + $channel + 1.0) / $gcell - 1e-6) * $gcell - 1.0}]
set north_outer_y [expr {$core_uy - $height}]
set north_inner_y [expr {floor(($north_outer_y - $channel - 1.0) / $gcell + 1e-6) * $gcell + 1.0 - $height}]
if {$west_x + $north_width > $core_ux} {
    utl::error FLW 904 "macro_place: the blocks end at [expr {$west_x + $north_width}] um, beyond the core at $core_ux um"
}
set middle_band [expr {$north_inner_y - $south_inner_y - $height}]
if {$middle_band < $channel} {
    utl::error FLW 905 "macro_place: no middle band between the blocks"
}
puts [format "macro_place: middle band %.2f um high" $middle_band]

# Map banks to slots
# The even bank of a pair takes the lower row and the odd bank the upper row, so the
# south block mirrors the north one.
set slots [dict create]
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {$pair < $north_pairs} {
        set x [expr {$west_x + $pair * ($width + $gap)}]
        dict set slots [expr {2 * $pair}] [list $x $north_inner_y MX]
        dict set slots [expr {2 * $pair + 1}] [list $x $north_outer_y R0]
    } else {
        set x [expr {$south_x + ($pair - $north_pairs) * ($width + $gap)}]
        dict set slots [expr {2 * $pair}] [list $x $south_outer_y MX]
        dict set slots [expr {2 * $pair + 1}] [list $x $south_inner_y R0]
    }
}

# Place and lock the banks
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    lassign [dict get $slots $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    puts [format "macro_place: bank %d %s at (%.2f %.2f) %s" $index [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# Keep the column gaps for wires
# A gap carries the wires between its block and the middle band. It takes no cells,
# and neither does its mouth on the middle band, so that the wires can fan out there.
set mouth $::env(SBT_GAP_MOUTH)
for {set column 1} {$column < $north_pairs} {incr column} {
    set gap_ux [expr {$west_x + $column * ($width + $gap)}]
    create_blockage -region [list [expr {$gap_ux - $gap}] [expr {$north_inner_y - $mouth}] $gap_ux \
        [expr {$north_outer_y + $height}]]
    puts [format "macro_place: north column gap %.2f to %.2f um" [expr {$gap_ux - $gap}] $gap_ux]
}
for {set column 1} {$column < $south_pairs} {incr column} {
    set gap_ux [expr {$south_x + $column * ($width + $gap)}]
    create_blockage -region [list [expr {$gap_ux - $gap}] $south_outer_y $gap_ux \
        [expr {$south_inner_y + $height + $mouth}]]
    puts [format "macro_place: south column gap %.2f to %.2f um" [expr {$gap_ux - $gap}] $gap_ux]
}

# Keep logic out of the pin channels
# Where the level asks for it, a soft blockage keeps the global placer out of the middle
# of each pin channel, while repair may still put buffers there. Logic placed there at
# a high overall density drew its wires along the channel to the column gap, which then
# overflowed. The blockage stays 16 um clear of each macro, because the read registers
# are locked in the two rows nearest its pins.
if {[info exists ::env(SBT_PIN_CHANNEL_KEEPOUT)] && $::env(SBT_PIN_CHANNEL_KEEPOUT) ne ""} {
    set clear $::env(SBT_PIN_CHANNEL_KEEPOUT)
    set channels [list \
        north [list $west_x [expr {$north_inner_y + $height + $clear}] [expr {$west_x + $north_width}] \
            [expr {$north_outer_y - $clear}]] \
        south [list $south_x [expr {$south_outer_y + $height + $clear}] [expr {$south_x + $south_width}] \
            [expr {$south_inner_y - $clear}]]]
    foreach {side box} $channels {
        create_blockage -region $box -soft
        puts [format "macro_place: %s pin channel kept free from (%.2f %.2f) to (%.2f %.2f) um" $side {*}$box]
    }
}
