# Pin placement from the pin order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Read the pin order
set edges [dict create west {} east {} north {}]
set file [open $::env(SBT_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    lassign $line edge pin
    if {![dict exists $edges $edge]} {
        utl::error FLW 911 "pins: unknown edge $edge"
    }
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pin -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend edges $edge "$base\[$bit\]"
        }
    } else {
        dict lappend edges $edge $pin
    }
}
close $file

# Check that the order names every port once
set listed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $listed $name] < 0} {
        utl::error FLW 912 "pins: port $name is missing from the pin order"
    }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 913 "pins: $name in the pin order is no port"
    }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    utl::error FLW 914 "pins: a port is listed twice"
}

# Place one edge's pins at a pitch from a start
proc place_edge {pins layer x y dx dy} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# West edge, with clk at mid-height
set west [dict get $edges west]
set pitch $::env(SBT_WEST_PIN_PITCH)
set start_y [expr {$core_mid_y - [lsearch -exact $west clk] * $pitch}]
place_edge $west Metal3 $die_lx $start_y 0 $pitch

# East edge, centred on the middle band
set east [dict get $edges east]
set pitch $::env(SBT_EAST_PIN_PITCH)
set start_y [expr {$core_mid_y - ([llength $east] - 1) * $pitch / 2.0}]
place_edge $east Metal3 $die_ux $start_y 0 $pitch

# North edge, over the west region
set north [dict get $edges north]
set pitch $::env(SBT_NORTH_PIN_PITCH)
set start_x [expr {$core_lx + $::env(SBT_NORTH_PIN_START)}]
place_edge $north Metal2 $start_x $die_uy $pitch 0
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
