# Port report of the routed block at one corner

set corner $::env(SBT_CORNER)
set failures 0

proc fail {text} {
    global corner failures
    incr failures
    puts "port-report: $corner: FAIL $text"
}

proc print {text} {
    global corner
    puts "port-report: $corner: $text"
}

# Load the layout at one corner
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SBT_DEF)

# Read the parasitics before the constraints
# The port budgets count from the mean clock arrival, which the constraints measure as
# they are read. Sign-off reads its parasitics first, so the arrival is taken on them here too.
read_spef $::env(SBT_SPEF)

# Note each input's driving cell
# The timer holds an input's load to no limit of the cell that set_driving_cell names,
# and has no query for that cell, so the command is wrapped to record it.
set driving_cells [dict create]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
    set at [lsearch -exact $args -pin]
    set pin [expr {$at < 0 ? "" : [lindex $args $at+1]}]
    foreach port [lindex $args end] {
        dict set ::driving_cells [get_full_name $port] [list $cell $pin]
    }
    uplevel 1 [list sdc_set_driving_cell {*}$args]
}

# Read the constraints after the tree, in functional mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
print "[file tail $::env(SBT_DEF)], [file tail $::env(SBT_SPEF)] and [file tail $::env(SBT_SDC)] in functional mode"

# Group the ports as the integration guide does
# Each group is a name, a direction and its port patterns. The clocks and the test
# controls, held by case analysis, are in no group.
set groups {
    smp_*       input   {smp_*}
    rec_ready   input   {rec_ready}
    rec_out     output  {rec_valid rec_data[*]}
    apb_in      input   {apb_*}
    apb_out     output  {apb_*}
    scan_in     input   {scan_in[*]}
    scan_out    output  {scan_out[*]}
    rst_n       input   {rst_n}
    presetn     input   {presetn}
}
set ungrouped {clk pclk scan_en scan_mode}
set hold_free {rst_n presetn}

# Accept a number, or fail
proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$what cannot be read ($value)"
        return ""
    }
    return $value
}

# Find a pin's limit in the corner's Liberty
# A pin without the attribute takes the library's default.
set liberty_text [dict create]
proc liberty_limit {cell pin attribute} {
    global liberty_text
    foreach file $::env(SBT_LIBERTY) {
        if {![dict exists $liberty_text $file]} {
            set channel [open $file]
            dict set liberty_text $file [read $channel]
            close $channel
        }
        set text [dict get $liberty_text $file]
        if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at]} {
            continue
        }
        set start [lindex $cell_at 1]
        set end [string length $text]
        if {[regexp -indices -start $start {\mcell\s*\(} $text next]} {
            set end [lindex $next 0]
        }
        set body [string range $text $start $end]
        if {$pin ne "" && [regexp -indices "\\mpin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $body pin_at]} {
            set pin_body [string range $body [lindex $pin_at 1] end]
            if {[regexp -indices {\mpin\s*\(} $pin_body next]} {
                set pin_body [string range $pin_body 0 [lindex $next 0]]
            }
            if {[regexp "\\m$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $pin_body -> value]} {
                return $value
            }
        }
        if {[regexp "\\mdefault_$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            return $value
        }
    }
    return ""
}

# Measure the gap between a pin and a cell in um
proc pin_distance {pin box dbu} {
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    expr {hypot($dx, $dy) / $dbu}
}

# Find the worst slack of a group's paths and its port
proc worst_slack {ports direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $ports -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
    list [get_property $end slack] [get_full_name [get_property $end $point]]
}

# Sort the signal ports into their groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set members [dict create]
set grouped [dict create]
foreach {group direction patterns} $groups {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports -quiet $pattern] {
            if {[get_property $port direction] ne $direction} continue
            get_full_name $port
        }]
        if {![llength $found]} {
            fail "$group: no $direction port matches $pattern"
        }
        lappend names {*}$found
    }
    set names [lsort -unique -dictionary $names]
    if {![llength $names]} {
        fail "$group: no ports"
        continue
    }
    foreach name $names {
        if {[dict exists $grouped $name]} {
            fail "$name is in both [dict get $grouped $name] and $group"
        }
        dict set grouped $name $group
    }
    dict set members $group $names
    print "$group: [llength $names] ${direction}s ([join $patterns { }])"
}
foreach name $signal_ports {
    if {![dict exists $grouped $name] && $name ni $ungrouped} {
        fail "$name is in no port group"
    }
}

# Time each group
# The resets carry a maximum delay for setup and no hold check.
foreach {group direction patterns} $groups {
    if {![dict exists $members $group]} {
        continue
    }
    set ports [get_ports [dict get $members $group]]
    foreach {check delay} {setup max hold min} {
        set worst [worst_slack $ports $direction $delay]
        if {![llength $worst]} {
            if {$check eq "hold" && $group in $hold_free} {
                print "$group: hold not checked, a false path in the constraints"
            } else {
                fail "$group: no $check path"
            }
            continue
        }
        lassign $worst slack port
        if {[number $slack "$group $check slack"] ne ""} {
            print [format "%s: %s slack %.3f ns at %s" $group $check $slack $port]
        }
    }
}

# Measure each port's slew, load and buffer
# The load is all that the driving cell sees, inside the block and outside. An input's
# own capacitance leaves out the load that the constraints put outside the block. A
# port's buffer is the one cell on its net, antenna diodes aside.
set slews [dict create]
set loads [dict create]
set drivers [dict create]
set own_caps [dict create]
set distances [dict create]
set buffers [dict create]
set bare {}
foreach name [lsort -dictionary [dict keys $grouped]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set bterm [$block findBTerm $name]
    set db_net [$bterm getNet]
    if {$db_net eq "NULL"} {
        fail "$name has no net in [file tail $::env(SBT_DEF)]"
        continue
    }
    set net [get_nets [$db_net getName]]
    set total [$net capacitance $scene max]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    if {[number $slew "$name slew"] ne ""} {
        dict set slews $name $slew
    }
    if {[number $total "$name load"] ne ""} {
        dict set loads $name [expr {$total * 1e12}]
    }
    if {$direction eq "input"} {
        set own [expr {($total - [sta::port_ext_pin_cap $port max] - [sta::port_ext_wire_cap $port max]) * 1e15}]
        if {[number $own "$name own capacitance"] ne ""} {
            dict set own_caps $name $own
        }
        if {[dict exists $driving_cells $name]} {
            dict set drivers $name [lindex [dict get $driving_cells $name] 0]
        } else {
            fail "$name has no driving cell in the constraints"
        }
    }
    set cells {}
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_antenna*" $master]} {
            continue
        }
        lappend cells $inst
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            dict set drivers $name $master
        }
    }
    if {$direction eq "output" && ![dict exists $drivers $name]} {
        fail "$name has no driving cell on its net"
    }
    if {![llength $cells]} {
        lappend bare $name
    } elseif {[llength $cells] > 1} {
        fail "$name meets [llength $cells] cells, not one buffer"
    } else {
        set inst [lindex $cells 0]
        dict set distances $name [pin_distance [$bterm getBBox] [$inst getBBox] $dbu]
        dict set buffers $name [[$inst getMaster] getName]
    }
}
if {[llength $bare]} {
    print "reach no cell: [join $bare { }]"
}

# Find the port with the largest figure
proc largest {figures names} {
    set best ""
    foreach name $names {
        if {[dict exists $figures $name] && ($best eq "" || [dict get $figures $name] > [dict get $figures $best])} {
            set best $name
        }
    }
    return $best
}

# Report the largest figure of each group
foreach {group direction patterns} $groups {
    if {![dict exists $members $group]} {
        continue
    }
    set names [dict get $members $group]
    set name [largest $slews $names]
    if {$name ne ""} {
        print [format "%s: slew %.3f ns at %s" $group [dict get $slews $name] $name]
    }
    set name [largest $loads $names]
    if {$name ne "" && [dict exists $drivers $name]} {
        print [format "%s: load %.3f pF at %s, driven by %s" $group [dict get $loads $name] $name [dict get $drivers $name]]
    }
    if {$direction eq "input"} {
        set name [largest $own_caps $names]
        if {$name ne ""} {
            print [format "%s: own capacitance %.2f fF at %s" $group [dict get $own_caps $name] $name]
        }
    }
    set name [largest $distances $names]
    if {$name ne ""} {
        print [format "%s: buffer %.1f um from its pin at %s (%s)" $group [dict get $distances $name] $name \
            [dict get $buffers $name]]
    }
}

# Count the outputs by driving cell
set counts [dict create]
dict for {name cell} $drivers {
    if {[get_property [get_ports $name] direction] eq "output"} {
        dict incr counts $cell
    }
}
set counts [lmap cell [lsort [dict keys $counts]] { format "%s %d" $cell [dict get $counts $cell] }]
print "outputs by driving cell: [join $counts {, }]"
set name [largest $distances [dict keys $distances]]
if {$name ne ""} {
    print [format "farthest buffer %.1f um from its pin at %s" [dict get $distances $name] $name]
}

# Check the design rules on every port's net
# The timer checks the cells of the block. The driving cell of an input lies outside
# it, so its load and fanout are held to that cell's limits here.
set checked 0
foreach name $signal_ports {
    set port [get_ports $name]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        fail "$name has no net in [file tail $::env(SBT_DEF)]"
        continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    sta::redirect_string_begin
    report_check_types -net $net -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    set text [sta::redirect_string_end]
    set kind ""
    foreach line [split $text \n] {
        regexp {^(max \w+)$} $line -> kind
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin limit value]} {
            fail "$name: $kind $value at $pin, over its limit of $limit"
        } else {
            fail "$name: [string trim $line]"
        }
    }
    if {[get_property $port direction] eq "input" && [dict exists $driving_cells $name]} {
        lassign [dict get $driving_cells $name] cell pin
        set load [expr {[$net capacitance $scene max] * 1e12}]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set limit [number [liberty_limit $cell $pin max_capacitance] "max_capacitance of $cell/$pin"]
        if {$limit ne "" && $load > $limit} {
            fail [format "%s: the driving %s sees %.3f pF, over its limit of %g pF" $name $cell $load $limit]
        }
        set limit [number [liberty_limit $cell $pin max_fanout] "max_fanout of $cell/$pin"]
        if {$limit ne "" && $fanout > $limit} {
            fail "$name: the driving $cell has a fanout of $fanout, over its limit of $limit"
        }
    }
    incr checked
}
print "design rules checked on the nets of $checked ports"

if {$failures} {
    print "$failures failures"
    exit 1
}
print pass
