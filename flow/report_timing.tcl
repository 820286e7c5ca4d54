# Timing of a saved stage at one corner

foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SBT_ODB)

# Count the port budgets from the tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SBT_SPEF)]} {
    read_spef $::env(SBT_SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# Report setup and hold
puts "timing: $::env(SBT_CORNER) corner, propagated clocks, $parasitics"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
