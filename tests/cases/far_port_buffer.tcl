# Port buffer of smp_valid moved 300 um into the block

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the buffer on the west port smp_valid
set iterms [[[$block findBTerm smp_valid] getNet] getITerms]
if {[llength $iterms] != 1} {
    error "far_port_buffer: smp_valid meets [llength $iterms] cells, not one buffer"
}
set buffer [[lindex $iterms 0] getInst]

# Move it east, away from its pin
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 300 * $dbu}] $y
puts [format "far_port_buffer: %s moved from x %.2f to %.2f um" [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$x / double($dbu) + 300}]]
write_def $::env(SBT_BAD_DEF)
