# After global routing: align the read registers again and restore the constraints

source [file join [file dirname [info script]] align_read.tcl]

# Repair on the global route where the level leaves out the flow's own repair
# The flow's repair sizes and buffers every path for slack and area together, most of
# them paths that met, so the level repairs the limits and then only failing paths. The
# macros' extra hold uncertainty still stands here.
if {[info exists ::env(SBT_REPAIR_FEW_CELLS)] && $::env(SBT_REPAIR_FEW_CELLS) ne ""} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing_helper -few_cells
    detailed_placement
    global_route -end_incremental
}

# Align on the global route
# The global route's estimate of the read registers came within 0.06 ns of the routed
# layout for the banks that it left alone, but a buffer added here moved its bank by up
# to 0.08 ns less than the estimate said. So only a bank with less than 0.03 ns of
# margin is aligned again, and hold is repaired where a buffer moved a clock.
estimate_parasitics -global_routing
global_route -start_incremental
set added [align_read_registers grt global_routing 0.03]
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
