# Picture of a stage

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
puts "picture: read $::env(SBT_DEF)"

set view layout
if {[info exists ::env(SBT_VIEW)]} {
    set view $::env(SBT_VIEW)
}
set width 1200
if {[info exists ::env(SBT_WIDTH)]} {
    set width $::env(SBT_WIDTH)
}
if {$view ni {layout floorplan}} {
    error "picture: unknown view $view, expected layout or floorplan"
}

# Find the banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
puts "picture: [dict size $banks] banks"

# Frame the die with room for the pin markers
set die [$block getDieArea]
set margin 90
set microns [expr {double($dbu)}]
set area [list [expr {[$die xMin] / $microns - $margin}] [expr {[$die yMin] / $microns - $margin}] \
    [expr {[$die xMax] / $microns + $margin}] [expr {[$die yMax] / $microns + $margin}]]

# Draw in the GUI, since only it takes display settings
# The floorplan view hides the signal routing, the supply grid and the fill cells, which
# cover the whole core at this scale. It fills each macro with its bank's highlight colour
# and darkens the pin layers (Metal2 north, Metal3 west and east) for the pin markers.
gui::show {
    if {$view eq "floorplan"} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        gui::set_display_controls "Misc/Background" color white
        gui::set_display_controls "Layers/Metal2" color "#b00000"
        gui::set_display_controls "Layers/Metal3" color "#0000b0"
        dict for {bank inst} $banks {
            gui::highlight_inst [$inst getName] $bank
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            gui::add_label $x $y "bank $bank, channel [expr {$bank / 2}]" center black 16
        }
    }
    save_image -width $width -area $area $::env(SBT_IMAGE)
} false
puts "picture: $::env(SBT_IMAGE), $view view, $width pixels wide"
