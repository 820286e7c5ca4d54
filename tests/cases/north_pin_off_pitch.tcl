# North pin apb_paddr[5] moved half a pitch east

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the pin's shape, keeping its order
set bterm [$block findBTerm {apb_paddr[5]}]
if {$bterm eq "NULL"} {
    error "north_pin_off_pitch: no port apb_paddr\[5\]"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(2.16 * $dbu)}]
set lx [expr {[$box xMin] + $shift}]
set ly [$box yMin]
set ux [expr {[$box xMax] + $shift}]
set uy [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $lx $ly $ux $uy
$bpin setPlacementStatus PLACED
puts [format "north_pin_off_pitch: apb_paddr\[5\] moved to x %.2f um" [expr {($lx + $ux) / 2.0 / $dbu}]]
write_def $::env(SBT_BAD_DEF)
