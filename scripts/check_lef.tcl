# Abstract against the routed block

set failures 0
proc pass {item text} {
    puts "check_lef: pass $item: $text"
}
proc fail {item text} {
    global failures
    incr failures
    puts "check_lef: FAIL $item: $text"
}

# Read the flow settings
set settings [dict create]
foreach path $::env(SBT_CONFIG) {
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "check_lef: the flow settings have no $name"
    }
    dict get $settings $name
}
lassign [setting DIE_AREA] die_lx die_ly die_ux die_uy
lassign [setting CORE_AREA] core_lx core_ly core_ux core_uy

# Read the pin order as the floorplan does
set edges [dict create west {} east {} north {}]
set file [open $::env(SBT_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    lassign $line edge pin
    if {![dict exists $edges $edge]} {
        error "check_lef: unknown edge $edge in $::env(SBT_PIN_ORDER)"
    }
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pin -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend edges $edge "$base\[$bit\]"
        }
    } else {
        dict lappend edges $edge $pin
    }
}
close $file

# Take each edge's layer from the pin placement script
set edge_layers [dict create]
set file [open $::env(SBT_PIN_SCRIPT)]
foreach {-> edge layer} [regexp -all -inline {place_edge \$(\w+) (\w+)} [read $file]] {
    dict set edge_layers $edge $layer
}
close $file
foreach edge [dict keys $edges] {
    if {![dict exists $edge_layers $edge]} {
        error "check_lef: $::env(SBT_PIN_SCRIPT) places no $edge pins"
    }
}

# Read the routed block and the abstract
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
read_lef -library $::env(SBT_ABSTRACT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster [$block getName]]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "check_lef: $::env(SBT_ABSTRACT) has no macro [$block getName]"
}
puts "check_lef: $::env(SBT_ABSTRACT) against $::env(SBT_DEF), [lmap path $::env(SBT_CONFIG) {file tail $path}] and [file tail $::env(SBT_PIN_ORDER)]"

# Outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail outline "abstract is $width x $height um, DIE_AREA $die_width x $die_height um"
} elseif {[$master getType] ne "BLOCK"} {
    fail outline "abstract is of class [$master getType], not BLOCK"
} else {
    pass outline "$width x $height um, class BLOCK, as DIE_AREA"
}

# Shapes of a pin or a block port as {layer xlo ylo xhi yhi} in um
proc shape {box} {
    list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape $box]
        }
    }
    lsort $shapes
}
proc def_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box]
        }
    }
    lsort $shapes
}

# Edge that a shape lies on
proc shape_edge {shape} {
    global width height
    lassign $shape layer xlo ylo xhi yhi
    set found {}
    if {abs($xlo) < 0.001} { lappend found west }
    if {abs($xhi - $width) < 0.001} { lappend found east }
    if {abs($yhi - $height) < 0.001} { lappend found north }
    if {abs($ylo) < 0.001} { lappend found south }
    return $found
}

# Signal pins on their edge and layer, in the listed order
set placed [dict create west {} east {} north {}]
set signal_count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    set name [$mterm getName]
    set expected ""
    dict for {edge pins} $edges {
        if {$name in $pins} {
            set expected $edge
        }
    }
    set shapes [lef_shapes $mterm]
    if {$expected eq ""} {
        fail pins "$name is not in the pin order"
        continue
    }
    if {[llength $shapes] == 0} {
        fail pins "$name has no shape"
        continue
    }
    set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
    set sides [lsort -unique [concat {*}[lmap item $shapes {shape_edge $item}]]]
    set layer [dict get $edge_layers $expected]
    if {$sides ne [list $expected]} {
        fail pins "$name lies on the [expr {[llength $sides] ? [join $sides { and }] : {no}}] edge, the pin order puts it on the $expected edge"
        continue
    }
    if {$layers ne [list $layer]} {
        fail pins "$name is on [join $layers { and }], the $expected edge takes $layer"
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail pins "$name is no port of the routed block"
    } elseif {[def_shapes $bterm] ne $shapes} {
        fail pins "$name differs from the routed block's pin ([def_shapes $bterm] against $shapes)"
    }
    lassign [lindex $shapes 0] layer xlo ylo xhi yhi
    set along [expr {$expected eq "north" ? ($xlo + $xhi) / 2.0 : ($ylo + $yhi) / 2.0}]
    dict lappend placed $expected [list $along $name]
}
foreach pin [concat {*}[dict values $edges]] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        fail pins "$pin in the pin order is no pin of the abstract"
    }
}
dict for {edge pins} $edges {
    set order [lmap item [lsort -real -index 0 [dict get $placed $edge]] {lindex $item 1}]
    if {[llength $order] != [llength $pins]} {
        continue
    }
    if {$order ne $pins} {
        for {set index 0} {[lindex $order $index] eq [lindex $pins $index]} {incr index} {}
        fail order "$edge edge departs from the pin order at [lindex $order $index], where [lindex $pins $index] is listed"
    } else {
        pass $edge "[llength $pins] pins on [dict get $edge_layers $edge] in the listed order, as the routed block"
    }
}
set listed [llength [concat {*}[dict values $edges]]]
if {$signal_count != $listed} {
    fail pins "$signal_count signal pins in the abstract, $listed in the pin order"
}

# Supply pins are the TopMetal1 straps
set strap_width [setting SBT_STRAP_WIDTH]
set strap_pitch [setting SBT_STRAP_PITCH]
set first_centre [expr {$core_lx + [setting SBT_STRAP_OFFSET]}]
set centres {}
for {set centre $first_centre} {$centre + $strap_width / 2.0 <= $core_ux + 0.001} \
        {set centre [expr {$centre + $strap_pitch / 2.0}]} {
    lappend centres [format %.3f $centre]
}
set supply_nets {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    lappend supply_nets $name
    set shapes [lef_shapes $mterm]
    set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
    set net [$block findNet $name]
    set straps {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [shape $box]
                }
            }
        }
    }
    set straps [lsort $straps]
    set strap_centres [lmap item $shapes {format %.3f [expr {([lindex $item 1] + [lindex $item 3]) / 2.0}]}]
    set widths [lsort -unique [lmap item $shapes {format %.3f [expr {[lindex $item 3] - [lindex $item 1]}]}]]
    set short 0
    foreach item $shapes {
        if {[lindex $item 2] > $core_ly || [lindex $item 4] < $core_uy} {
            incr short
        }
    }
    set slots [lmap centre $strap_centres {lsearch -exact $centres $centre}]
    if {$layers ne "TopMetal1"} {
        fail supply "$name has shapes on [join $layers { and }], not on TopMetal1 alone"
    } elseif {$shapes ne $straps} {
        fail supply "$name shapes differ from the routed block's [llength $straps] TopMetal1 straps"
    } elseif {$widths ne [format %.3f $strap_width] || -1 in $slots || $short} {
        fail supply "$name straps are not $strap_width um wide at the SBT_STRAP_OFFSET and pitch over the core"
    } else {
        dict set slot_parity $name [lsort -unique [lmap slot $slots {expr {$slot % 2}}]]
        pass supply [format "%s %d TopMetal1 straps, x = %.2f to %.2f um, %s um wide, as the routed block" \
            $name [llength $shapes] [lindex [lsort -real $strap_centres] 0] [lindex [lsort -real $strap_centres] end] \
            $strap_width]
    }
}
if {[lsort $supply_nets] ne {VDD VSS}} {
    fail supply "supply pins are [lsort $supply_nets], not VDD and VSS"
} elseif {[info exists slot_parity] && [dict size $slot_parity] == 2} {
    set parities [dict values $slot_parity]
    if {[llength [lindex $parities 0]] != 1 || [lindex $parities 0] eq [lindex $parities 1]} {
        fail supply "VDD and VSS straps do not alternate"
    } else {
        pass straps "VDD and VSS alternate every [expr {$strap_pitch / 2.0}] um across all [llength $centres] strap places"
    }
}

# Obstructions over the whole block, none on the chip's layers
set covered [dict create]
set obstructed {}
foreach box [$master getObstructions] {
    lassign [shape $box] layer xlo ylo xhi yhi
    lappend obstructed $layer
    if {$xlo <= 0.001 && $ylo <= 0.001 && $xhi >= $width - 0.001 && $yhi >= $height - 0.001} {
        dict set covered $layer 1
    }
}
set obstructed [lsort -unique $obstructed]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $covered $layer]} {
        fail obstructions "$layer is not blocked over the whole block"
    }
}
set free_layers {TopVia2 TopMetal2}
foreach layer $free_layers {
    if {$layer in $obstructed} {
        fail obstructions "$layer is blocked, and the chip's supply grid needs it"
    }
    foreach mterm [$master getMTerms] {
        if {$layer in [lmap item [lef_shapes $mterm] {lindex $item 0}]} {
            fail obstructions "[$mterm getName] has a shape on $layer"
        }
    }
}
if {[dict size $covered] == 6 && [lsearch -regexp $obstructed {^(TopVia2|TopMetal2)$}] < 0} {
    pass obstructions "Metal1 to Metal5 and TopMetal1 blocked over the whole block, [join $free_layers { and }] free"
}

if {$failures} {
    puts "check_lef: FAIL $failures items"
    exit 1
}
puts "check_lef: pass"
