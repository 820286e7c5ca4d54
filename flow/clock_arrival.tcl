# Clock arrival at a pin

# Return the late rising arrival of a clock at a pin, or nothing
proc clock_arrival {pin clock {scene ""}} {
    set options [list -digits 4]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    with_output_to_variable text [list report_arrival {*}$options $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return $late
}
