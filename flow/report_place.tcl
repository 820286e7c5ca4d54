# Placed timing at the slow corner

foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SBT_ODB)
read_sdc $::env(SBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup and hold
puts "place: slow corner, ideal clocks, placement parasitics"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
