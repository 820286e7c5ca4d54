# Rows around the macros and gaps

# Keep the rows a halo away from every macro
cut_rows -halo_width_x $::env(SBT_MACRO_HALO) -halo_width_y $::env(SBT_MACRO_HALO)

# Take the rows out of the column gaps
# Rails there would bring via stacks up to the TopMetal1 straps, which block the upright
# tracks that the gaps are kept for. Each row across a hard blockage is cut in two.
set block [ord::get_db_block]
set trimmed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set keep [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$keep xMin] || [$box xMin] >= [$keep xMax]
                || [$box yMax] <= [$keep yMin] || [$box yMin] >= [$keep yMax]} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set left [expr {([$keep xMin] - $x) / $step}]
        set right_x [expr {$x + (([$keep xMax] - $x + $step - 1) / $step) * $step}]
        set right [expr {([$box xMax] - $right_x) / $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient $direction $right $step
        }
        incr trimmed
    }
}
puts "rows: $trimmed rows cut at the column gaps"
