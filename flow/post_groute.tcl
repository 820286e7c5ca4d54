# After global routing: align the read registers again and restore the constraints

source [file join [file dirname [info script]] align_read.tcl]

# Align on the global route
# The placement estimate after the tree read bank 2's read registers 0.07 ns earlier than
# the final layout did on the first four-channel layout, the global route's estimate
# 0.01 ns. Each bank is aimed at the window's middle again here, and hold is repaired
# where a buffer moved a clock.
estimate_parasitics -global_routing
global_route -start_incremental
set added [align_read_registers grt global_routing]
if {$added} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# Hold into the macros, with the repair's extra uncertainty
proc macro_hold_report {text} {
    set inputs [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]
    with_output_to_variable report {report_checks -path_delay min -to $inputs -group_path_count 3 \
        -endpoint_path_count 1 -format end -digits 3}
    foreach line [split $report \n] {
        if {[regexp {^(\S+/A_\S+) .* ([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            puts "post_groute: $text: $pin $slack"
        }
    }
}
macro_hold_report "hold into the macros with the repair's uncertainty"

# Take the macros' extra hold uncertainty off again
unset_clock_uncertainty -hold [get_pins */A_CLK]
macro_hold_report "hold into the macros with the constraints"
