# Soft blockage over the north pin channel taken away

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the widest soft blockage highest in the die
# The macros' halos are soft blockages too, but none spans a whole block.
set highest ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    if {$highest eq "" || [$box getDX] > [[$highest getBBox] getDX]
            || ([$box getDX] == [[$highest getBBox] getDX] && [$box yMin] > [[$highest getBBox] yMin])} {
        set highest $blockage
    }
}
if {$highest eq ""} {
    error "pin_channel_open: no soft blockage in the layout"
}

# Remove it
set box [$highest getBBox]
puts [format "pin_channel_open: soft blockage (%.2f %.2f) to (%.2f %.2f) um removed" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
odb::dbBlockage_destroy $highest
write_def $::env(SBT_BAD_DEF)
