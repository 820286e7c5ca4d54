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
if {[info exists ::env(SBT_SYNTH_SDC)] && $::env(SBT_SYNTH_SDC) ne ""} {
    read_sdc $::env(SBT_SYNTH_SDC)
}

# Clock gating, at levels that ask for it
# Each load enable of SBT_CLOCK_GATE_BITS (fewest and most) register bits becomes gates
# of SBT_CLOCK_GATE_CELL; the registers of SBT_CLOCK_GATE_EXCEPT keep their enables.
set clock_gating [expr {[info exists ::env(SBT_CLOCK_GATE_CELL)] && $::env(SBT_CLOCK_GATE_CELL) ne ""}]
if {$clock_gating} {
    lassign $::env(SBT_CLOCK_GATE_BITS) least most
    set_clock_gating -cells $::env(SBT_CLOCK_GATE_CELL) -min_bits $least -max_bits $most \
        -except $::env(SBT_CLOCK_GATE_EXCEPT)
}

# Build
synthesize -stages $::env(SBT_STAGES)
if {$clock_gating} {
    # The gates' hints for the equivalence check, beside the stages
    write_hints $::env(SBT_STAGES)
}

# Write results
write_netlist $netlist
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_results > $report_dir/results.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
puts "synth: done"
