# Hold into the macros at one corner

set corner $::env(SBT_CORNER)
set limit $::env(SBT_HOLD_LIMIT)
set failures 0

proc fail {text} {
    global corner failures
    incr failures
    puts "macro-hold: $corner: FAIL $text"
}

# Load the routed block at one corner
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SBT_DEF)
read_spef $::env(SBT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
puts "macro-hold: $corner: [file tail $::env(SBT_DEF)], [file tail $::env(SBT_SPEF)] and\
    [file tail $::env(SBT_SDC)] in functional mode"

# List the worst paths into each macro
set macros [get_cells -hierarchical *u_macro]
if {![llength $macros]} {
    fail "no macro in the layout"
}
set worst ""
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set paths [find_timing_paths -to $inputs -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} {
        fail "no timed path into $macro"
        continue
    }
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "hold slack into $macro cannot be read ($slack)"
            continue
        }
        set pin [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "macro-hold: %s: %.3f ns at %s from %s" $corner $slack $pin $start]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
}

# Hold the worst to the limit
if {$worst ne ""} {
    lassign $worst slack pin
    set text [format "worst %.3f ns at %s over %d macros" $slack $pin [llength $macros]]
    if {$slack < $limit} {
        fail "$text, under $limit ns"
    } else {
        puts "macro-hold: $corner: $text, at least $limit ns"
    }
}
if {$failures} {
    puts "macro-hold: $corner: $failures failures"
    exit 1
}
puts "macro-hold: $corner: pass"
