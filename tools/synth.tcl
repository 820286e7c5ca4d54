# Synthesis of sbt_top

set top $::env(SBT_TOP)
set netlist $::env(SBT_NETLIST)
set report_dir $::env(SBT_REPORT_DIR)
file mkdir $report_dir
puts "synth: $top into $netlist"

# Libraries, slow corner first for the time unit
set_thread_count $::env(SBT_THREADS)
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SBT_LEF) {
    read_lef $lef
}
set_dont_use $::env(SBT_DONT_USE)

# Sources
set parameters {}
foreach assignment $::env(SBT_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $::env(SBT_RTL)

# Keep every register as written
# The outline and the scan chains count flops from this netlist, and sign-off pairs
# them with the RTL by name, so none may be merged, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $::env(SBT_SDC)

# Build
synthesize -stages $::env(SBT_STAGES)

# Write results
write_netlist $netlist
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_results > $report_dir/results.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
puts "synth: done"
