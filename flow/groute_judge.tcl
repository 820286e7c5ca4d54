# Global route judge of the placed design

read_db $::env(SBT_ODB)
source [file join [file dirname [info script]] fastroute.tcl]

# Route
# The router writes its congestion report only where overflow is left, so an old report
# is removed first.
file delete -force $::env(SBT_REPORT)
global_route -allow_congestion -congestion_report_file $::env(SBT_REPORT) -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Outline the two macro blocks
set blocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SBT_MACRO)} {
        continue
    }
    set box [$inst getBBox]
    set side [expr {[$box yMin] < $middle ? "south" : "north"}]
    dict lappend blocks $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find each block's pin channel and column gap
# The channel runs between the two rows over the block's width, and the gap between the
# two columns over the block's height. A block of a single pair has no gap.
set regions {}
set expected 0
dict for {side boxes} $blocks {
    set columns [llength [lsort -unique [lmap box $boxes {lindex $box 0}]]]
    incr expected [expr {$columns > 1 ? 2 : 1}]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set lower_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
    set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
    set left_right [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set right_left [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]]
    lappend regions [list "$side pin channel" $lx $lower_top $ux $upper_bottom]
    if {$right_left > $left_right} {
        lappend regions [list "$side column gap" $left_right $ly $right_left $uy]
    }
}

# Read the congestion markers
set markers {}
if {[file exists $::env(SBT_REPORT)]} {
    set file [open $::env(SBT_REPORT)]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
    }
    close $file
}

# Count the markers in each region
# A marker counts where its gcell's centre lies, so that a gcell mostly over a macro
# corner does not count for the gap beside it.
set crowded 0
foreach region $regions {
    lassign $region name lx ly ux uy
    set count 0
    foreach marker $markers {
        lassign $marker x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            incr count
        }
    }
    puts [format "groute_judge: %s (%.1f %.1f) to (%.1f %.1f) um, %d overflowing gcell edges" \
        $name [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
        [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}] $count]
    incr crowded $count
}
puts "groute_judge: [llength $markers] overflowing gcell edges in the whole core"
if {[dict size $blocks] != 2 || [llength $regions] != $expected} {
    puts "groute_judge: FAIL, found [llength $regions] regions in [dict size $blocks] blocks, not $expected in 2"
    exit 1
}
if {$crowded} {
    puts "groute_judge: FAIL, $crowded overflowing gcell edges in the pin channels and column gaps"
    exit 1
}
puts "groute_judge: pass, no overflow in the pin channels or column gaps"
