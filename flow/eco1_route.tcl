# Functional ECO 1: routing, antennas and fill

read_db $::env(SBT_ECO_PLACED)
source $::env(SBT_ROOT)/flow/fastroute.tcl
read_guides $::env(SBT_ECO_GUIDES)

# Route the nets that the edit left open
# Nets with wires keep them. The router still checks the whole block, so its count of
# violations covers the old wires too.
detailed_route -output_drc $::env(SBT_ECO_DRC) -droute_end_iter 64 -verbose 1

# Repair antennas, up to three rounds
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "eco1_route: antenna round [expr {$round + 1}]"
    repair_antennas
    detailed_route -output_drc $::env(SBT_ECO_DRC) -droute_end_iter 64 -verbose 1
}
if {[check_antennas]} {
    utl::error FLW 980 "eco1_route: antenna violations remain after three rounds"
}

# Fill the rows again
filler_placement $::env(SBT_FILL_CELLS)
check_placement
write_db $::env(SBT_ECO_ROUTED)
