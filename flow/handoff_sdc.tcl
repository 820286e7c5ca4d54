# Hand-off constraints of one mode

if {[llength $argv] != 4} {
    puts stderr "usage: handoff_sdc.tcl SDC MODE ARRIVALS OUTPUT"
    exit 2
}
lassign $argv source_sdc mode arrivals_file output
set corners {slow typ fast}
set helper /opt/signoff/sdc.tcl
set mode_names {func "functional mode" shift "shift mode"}
if {![dict exists $mode_names $mode]} {
    puts stderr "handoff_sdc: unknown mode $mode"
    exit 1
}

# Read the mean clock arrivals of this mode
set arrivals [dict create]
set file [open $arrivals_file]
foreach line [split [read $file] \n] {
    if {[regexp {^mean_arrival: (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> line_mode corner clock value]
            && $line_mode eq $mode} {
        dict set arrivals $clock $corner $value
    }
}
close $file

# Evaluate the constraints with stand-ins that record each command
# The stand-ins keep object queries as text, so the file names ports and clocks as the
# project's constraints do, and a command they don't know stops the run.
set records {}
proc record {line name args} {
    lappend ::records [list $line $name $args]
}
proc query {name args} {
    if {[llength $args] == 0} {
        return "\[$name\]"
    }
    if {[llength $args] > 1} {
        error "handoff_sdc: $name with options is not carried"
    }
    set pattern [lindex $args 0]
    if {[llength $pattern] == 1 && [regexp {^[\w.]+$} $pattern]} {
        return "\[$name $pattern\]"
    }
    return "\[$name {$pattern}\]"
}
proc replace_source {line path} {
    if {$path ne $::helper} {
        error "handoff_sdc: the constraints source $path, which the hand-off can't carry"
    }
    record $line arrivals
}

set sdc [interp create]
interp hide $sdc source
interp alias $sdc ::handoff_record {} record
interp alias $sdc ::handoff_source {} replace_source
foreach name {get_ports get_clocks get_pins all_clocks all_inputs all_outputs} {
    interp alias $sdc $name {} query $name
}
$sdc eval [list set ::env(SIGNOFF_MODE) $mode]
$sdc eval {
    foreach name {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
            set_driving_cell set_load set_input_delay set_output_delay set_max_delay
            set_min_delay set_false_path set_multicycle_path set_disable_timing
            set_clock_groups set_input_transition set_max_transition set_max_fanout} {
        proc $name {args} "::handoff_record \[dict get \[info frame -1\] line\] $name {*}\$args"
    }
    proc source {path} {
        ::handoff_source [dict get [info frame -1] line] $path
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -mean_arrival $clock
    }
}
if {[catch {$sdc invokehidden source $source_sdc} message]} {
    puts stderr "handoff_sdc: $source_sdc in $mode mode: $message"
    exit 1
}

# Check that every clock has an arrival at each corner
set clocks {}
set helper_read 0
foreach entry $records {
    lassign $entry line name words
    if {$name eq "create_clock"} {
        lappend clocks [lindex $words [lsearch -exact $words -name]+1]
    }
    if {$name eq "arrivals"} {
        set helper_read 1
    }
    if {"-mean_arrival" in $words && !$helper_read} {
        puts stderr "handoff_sdc: line $line counts from the mean arrival before $helper is read"
        exit 1
    }
}
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $arrivals $clock $corner]} {
            puts stderr "handoff_sdc: $arrivals_file has no $mode arrival of $clock at the $corner corner"
            exit 1
        }
    }
}

# Write one command with its values resolved
proc word {text} {
    if {[string match {\[*\]} $text] || [regexp {^[-\w.]+$} $text]} {
        return $text
    }
    return "{$text}"
}
proc command_text {name words} {
    set from_mean ""
    if {[set at [lsearch -exact $words -mean_arrival]] >= 0} {
        set from_mean [lindex $words $at+1]
        set words [lreplace $words $at $at+1]
    }
    set text $name
    set takes_value 0
    foreach item $words {
        if {$takes_value} {
            append text " " [word $item]
            set takes_value 0
        } elseif {$item in {-clock -name -period -waveform -library -lib_cell -pin -reference_pin
                -from -to -through}} {
            append text " " $item
            set takes_value 1
        } elseif {$from_mean ne "" && [string is double -strict $item]} {
            # Port delays count from the mean arrival, which an input delay adds to and
            # an output delay takes from.
            set sign [expr {$name eq "set_output_delay" ? "-" : "+"}]
            append text " \[expr {$item $sign \$${from_mean}_arrival}\]"
        } else {
            append text " " [word $item]
        }
    }
    return $text
}

# Sort the source lines into paragraphs and comment groups
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
proc source_line {number} {
    lindex $::lines $number-1
}
proc is_comment {number} {
    regexp {^\s*#} [source_line $number]
}
proc is_blank {number} {
    expr {[string trim [source_line $number]] eq ""}
}
set paragraph 0
set paragraph_of {}
for {set number 1} {$number <= [llength $lines]} {incr number} {
    if {[is_blank $number]} {
        incr paragraph
    }
    dict set paragraph_of $number $paragraph
}

# Find the statement that a comment group stands above, and where it ends
proc statement_end {first} {
    set text ""
    for {set number $first} {$number <= [llength $::lines]} {incr number} {
        append text [source_line $number] \n
        if {[info complete $text]} {
            return $number
        }
    }
    return $first
}
set groups {}
for {set number 1} {$number <= [llength $lines]} {incr number} {
    if {![is_comment $number] || ($number > 1 && [is_comment [expr {$number - 1}]])} {
        continue
    }
    set last $number
    while {$last < [llength $lines] && [is_comment [expr {$last + 1}]]} {
        incr last
    }
    set target [expr {$last + 1}]
    set conditional 0
    set end $target
    if {$target <= [llength $lines] && ![is_blank $target]} {
        set conditional [regexp {^\s*if\y} [source_line $target]]
        set end [statement_end $target]
    }
    lappend groups [dict create first $number last $last conditional $conditional \
        target $target end $end paragraph [dict get $paragraph_of $number]]
}

# Emit the comments that belong to the commands of this mode
set executed [lmap entry $records {lindex $entry 0}]
proc ran_within {first last} {
    foreach number $::executed {
        if {$number >= $first && $number <= $last} {
            return 1
        }
    }
    return 0
}
set done_groups {}
proc comments_before {line} {
    set text {}
    set paragraph [dict get $::paragraph_of $line]
    set opening 1
    foreach group $::groups {
        if {[dict get $group paragraph] != $paragraph} {
            continue
        }
        set first [dict get $group first]
        set leading $opening
        set opening 0
        if {$first > $line || $first in $::done_groups} {
            continue
        }
        lappend ::done_groups $first
        set numbers {}
        for {set number $first} {$number <= [dict get $group last]} {incr number} {
            lappend numbers $number
        }
        # A short label that opens the paragraph stays even where the rest of its group
        # explains a branch of another mode.
        if {$leading && [dict get $group conditional] && ![regexp {\.\s*$} [source_line $first]]} {
            lappend text [string trim [source_line $first]]
            set numbers [lrange $numbers 1 end]
        }
        if {[dict get $group conditional] && ![ran_within [dict get $group target] [dict get $group end]]} {
            continue
        }
        foreach number $numbers {
            lappend text [string trim [source_line $number]]
        }
    }
    return $text
}

# Write the file
set mode_name [dict get $mode_names $mode]
set out [list \
    "# Sampit-SBT hand-off constraints, $mode_name" \
    "# Generated by flow/handoff_sdc.tcl from constraints/sbt.sdc and the mean clock" \
    "# arrivals of the routed layout, through make views. Do not edit."]
set current ""
foreach entry $records {
    lassign $entry line name words
    if {$name eq "arrivals"} {
        lappend out "" "# Propagate the routed clock tree" "set_propagated_clock \[all_clocks\]" "" \
            "# Mean clock arrival at the registers" \
            "# Port budgets count from the mean arrival of their clock at the block's registers," \
            "# measured on the routed layout with its parasitics and the kit's libraries, in ns." \
            "# The arrival differs by corner, so set the Tcl variable sbt_corner to slow, typ or" \
            "# fast before reading this file." \
            "if {!\[info exists ::sbt_corner\] || \$::sbt_corner ni {$corners}} {" \
            "    error \"[file tail $output]: set sbt_corner to slow, typ or fast\"" \
            "}"
        foreach clock $clocks {
            set table {}
            foreach corner $corners {
                lappend table $corner [dict get $arrivals $clock $corner]
            }
            lappend out "set ${clock}_arrival \[dict get {$table} \$::sbt_corner\]"
        }
        set current arrivals
        continue
    }
    set paragraph [dict get $paragraph_of $line]
    if {$paragraph ne $current} {
        lappend out ""
        set current $paragraph
    }
    lappend out {*}[comments_before $line]
    lappend out [command_text $name $words]
}

set file [open $output w]
puts $file [join $out \n]
close $file
puts "handoff_sdc: $output, [llength $records] commands in $mode_name"
