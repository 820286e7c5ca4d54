# Inferred clock gate with its test enable tied low

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first inferred gate by name
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match {*u_gate.u_cell} [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    error "gate_test_enable_tied: no inferred clock gate in the layout"
}
set gate [$block findInst [lindex [lsort $gates] 0]]
set test [$gate findITerm SCE]
set old [$test getNet]

# Drive its test enable from a new tie cell at its location
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] gate_test_enable_tie]
lassign [$gate getLocation] x y
$tie setOrient [$gate getOrient]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block gate_test_enable_low]
[$tie findITerm L_LO] connect $net
$test disconnect
$test connect $net
puts [format "gate_test_enable_tied: SCE of %s moved from %s to a tie cell at (%.2f %.2f) um" [$gate getName] \
    [expr {$old eq "NULL" ? "no net" : [$old getName]}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
write_def $::env(SBT_BAD_DEF)
