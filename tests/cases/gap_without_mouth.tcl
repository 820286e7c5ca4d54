# Column gap blockages cut 20 um short of the middle band

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Replace each hard blockage with one that stops short of the band
# A north gap's blockage reaches the north core edge and a south gap's the south edge.
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {$uy == [$core yMax]} {
        set ly [expr {$ly + 20 * $dbu}]
    } elseif {$ly == [$core yMin]} {
        set uy [expr {$uy - 20 * $dbu}]
    } else {
        continue
    }
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $lx $ly $ux $uy
    incr cut
}
if {!$cut} {
    error "gap_without_mouth: no column gap blockage found"
}
puts "gap_without_mouth: 20 um cut from each of $cut column gap blockages"
write_def $::env(SBT_BAD_DEF)
