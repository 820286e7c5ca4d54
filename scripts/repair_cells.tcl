# Repair cells by stage

set results $::env(SBT_RESULTS)
set stages {}
foreach file [lsort [glob -nocomplain -directory $results *.odb]] {
    set stage [file rootname [file tail $file]]
    if {![string match *-failed $stage]} {
        lappend stages $stage
    }
}
if {![llength $stages]} {
    puts "repair_cells: FAIL no stage database in $results"
    exit 1
}
puts "repair_cells: [llength $stages] stage databases in $results"

# Name a cell's group
# The repair names its cells by prefix and a number. Tie cells carry the name of a
# load, so they go by master, and the clock tree's cells by their own prefixes.
set groups {rebuffer fanout load_slew max_cap wire split gain clone hold input output port_buffer
    tie clock other}
proc cell_group {name master} {
    if {[string match *_tie* $master]} {
        return tie
    }
    if {[regexp {^(clkbuf|clkload|clock_)} $name]} {
        return clock
    }
    if {[regexp {^([a-z][a-z_]*?)_?[0-9]+$} $name -> prefix] && $prefix in $::groups} {
        return $prefix
    }
    return other
}

# Count every group in every stage and note where each cell first appears
set first [dict create]
foreach stage $stages {
    if {[[ord::get_db] getChip] ne "NULL"} {
        ord::clear
    }
    read_db [file join $results $stage.odb]
    set block [ord::get_db_block]
    foreach group $groups {
        set count($stage,$group) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set name [$inst getName]
        set group [cell_group $name [$master getName]]
        incr count($stage,$group)
        if {$group ni {other clock} && ![dict exists $first $name]} {
            dict set first $name $stage
        }
    }
    puts "repair_cells: read $stage"
}

# Find the stage of origin and the area of the last stage's cells
set last [lindex $stages end]
set dbu [$block getDbUnitsPerMicron]
set origin [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set group [cell_group [$inst getName] [$master getName]]
    if {$group in {other clock}} {
        continue
    }
    dict incr origin "$group [dict get $first [$inst getName]]"
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $area $group]} {
        dict set area $group 0.0
    }
    dict set area $group [expr {[dict get $area $group] + $size}]
}

# Print the counts by stage
set shown {}
foreach group $groups {
    foreach stage $stages {
        if {$group ne "other" && $count($stage,$group) && $group ni $shown} {
            lappend shown $group
        }
    }
}
puts ""
puts [format "%-22s%s" "Stage" [join [lmap group $shown {format %12s $group}] ""]]
foreach stage $stages {
    puts [format "%-22s%s" $stage [join [lmap group $shown {format %12d $count($stage,$group)}] ""]]
}

# Print where the last stage's cells were added
puts ""
puts "Cells of $last by the stage that added them"
puts [format "%-12s%10s%12s  %s" Group Cells "Area, um2" "Added at"]
foreach group $shown {
    if {$group eq "clock"} {
        continue
    }
    set total $count($last,$group)
    if {!$total} {
        continue
    }
    set added {}
    foreach stage $stages {
        if {[dict exists $origin "$group $stage"]} {
            lappend added "$stage [dict get $origin "$group $stage"]"
        }
    }
    puts [format "%-12s%10d%12.0f  %s" $group $total [dict get $area $group] [join $added ", "]]
}
