# Mux register moved 60 um north of its place in the middle band

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move every bit of u_history.read_data
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {^u_history\.read_data\\?\[[0-9]+\\?\]} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 60 * $dbu}]
        incr moved
    }
}
if {!$moved} {
    error "mux_register_off_centre: no mux register bit found"
}
puts "mux_register_off_centre: $moved mux register bits moved 60 um north"
write_def $::env(SBT_BAD_DEF)
