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
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5}} {
    utl::error FLW 903 "macro_place: the floorplan holds banks 0 to 5, found [lsort -integer [dict keys $banks]]"
}

# Derive the slots
# The north block is two columns of facing pairs and the south block one pair. A block's
# outer row sits on the core edge, and its inner row faces it across the pin channel. The
# pins lie on the bottom edge in R0, so every row whose pin channel lies above it is
# mirrored (MX).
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
set east_x [expr {$west_x + $width + $gap}]

# Centre the south pair under the north block's column gap
# Its offset from the routing tracks is kept equal to the north block's, so that its
# pins meet the tracks as theirs do.
set site 0.48
set south_x [expr {$west_x + round(($width + $gap) / 2.0 / $site) * $site}]

# Keep the inner rows' pins in free gcells
# The pins of an inner row lie 1 um inside the gcell line that the row's pin edge just
# crosses, so that the gcell holding them is nearly free of the macro.
set south_outer_y $core_ly
set south_inner_y [expr {ceil(($core_ly + $height + $channel + 1.0) / $gcell - 1e-6) * $gcell - 1.0}]
set north_outer_y [expr {$core_uy - $height}]
set north_inner_y [expr {floor(($north_outer_y - $channel - 1.0) / $gcell + 1e-6) * $gcell + 1.0 - $height}]
if {$east_x + $width > $core_ux} {
    utl::error FLW 904 "macro_place: the blocks end at [expr {$east_x + $width}] um, beyond the core at $core_ux um"
}
set middle_band [expr {$north_inner_y - $south_inner_y - $height}]
if {$middle_band < $channel} {
    utl::error FLW 905 "macro_place: no middle band between the blocks"
}
puts [format "macro_place: middle band %.2f um high" $middle_band]

# Map banks to slots
# Channel c keeps its history in banks 2c and 2c+1, one facing pair. Channels 0 and 1
# form the north block and channel 2 the south block.
set slots [dict create \
    0 [list $west_x $north_inner_y MX] \
    1 [list $west_x $north_outer_y R0] \
    2 [list $east_x $north_inner_y MX] \
    3 [list $east_x $north_outer_y R0] \
    4 [list $south_x $south_outer_y MX] \
    5 [list $south_x $south_inner_y R0]]

# Place and lock the banks
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    lassign [dict get $slots $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    puts [format "macro_place: bank %d %s at (%.2f %.2f) %s" $index [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# Keep the column gap for wires
# The gap carries the wires between the north block and the middle band. It takes no
# cells, and neither does its mouth on the middle band, so that the wires can fan out
# there.
set gap_lx [expr {$west_x + $width}]
set gap_ux $east_x
set mouth $::env(SBT_GAP_MOUTH)
create_blockage -region [list $gap_lx [expr {$north_inner_y - $mouth}] $gap_ux [expr {$north_outer_y + $height}]]
