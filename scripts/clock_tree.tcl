# Clock tree insertion, skew and bank read register arrival

set corner $::env(SBT_CORNER)
set macro_master $::env(SBT_MACRO)
set insertion_limit 2.7
set skew_limit 0.6
set window_early 0.0
set window_late 0.3
set limited_corner slow
set failures 0

proc fail {text} {
    global corner failures
    incr failures
    puts "clock-tree: $corner: FAIL $text"
}

proc ns {value} {
    format %.3f $value
}

# Load the layout at one corner
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SBT_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]

# Apply an edit for the bad case
if {[info exists ::env(SBT_EDIT)] && $::env(SBT_EDIT) ne ""} {
    source $::env(SBT_EDIT)
    puts "clock-tree: $corner: edit [file tail $::env(SBT_EDIT)] applied"
}

# Read or estimate the parasitics
if {[info exists ::env(SBT_SPEF)] && $::env(SBT_SPEF) ne ""} {
    read_spef $::env(SBT_SPEF)
    set parasitics "extracted ([file tail $::env(SBT_SPEF)])"
} else {
    source $::env(SBT_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock-tree: $corner: [file tail $::env(SBT_DEF)], parasitics $parasitics"

# Time the design before reading arrivals
report_worst_slack -max

# Collect the clock pins of clk
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macros [dict create]
foreach inst [get_cells -filter "ref_name == $macro_master" *] {
    set name [get_full_name $inst]
    if {![regexp {g_bank\[(\d+)\]} $name -> bank]} {
        fail "macro $name has no bank index in its name"
        continue
    }
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
    dict set macros $bank $pin
    dict set sinks [get_full_name $pin] $pin
}
if {[dict size $macros] == 0} {
    fail "no $macro_master instance"
}

# Read each sink's late rising arrival
set arrivals [dict create]
set unclocked {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set arrivals $name $arrival
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no arrival from clk, e.g. [lindex $unclocked 0]"
}
if {[dict size $arrivals] == 0} {
    fail "no clock pin of clk"
    puts "clock-tree: $corner: $failures failures"
    exit 1
}

# Insertion and skew over every sink
set earliest ""
set latest ""
dict for {name arrival} $arrivals {
    if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
        set earliest $name
    }
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
        set latest $name
    }
}
set insertion [dict get $arrivals $latest]
set skew [expr {$insertion - [dict get $arrivals $earliest]}]
puts "clock-tree: $corner: [dict size $arrivals] clock pins of clk, [dict size $macros] macros"
puts "clock-tree: $corner: insertion [ns $insertion] ns at $latest"
puts "clock-tree: $corner: earliest [ns [dict get $arrivals $earliest]] ns at $earliest"
puts "clock-tree: $corner: skew [ns $skew] ns"
if {$corner eq $limited_corner} {
    if {$insertion > $insertion_limit} {
        fail "insertion [ns $insertion] ns is over $insertion_limit ns"
    }
    if {$skew > $skew_limit} {
        fail "skew [ns $skew] ns is over $skew_limit ns"
    }
}

# Hold each bank read register to its macro's A_CLK
set registers [dict create]
dict for {name arrival} $arrivals {
    if {[regexp {^u_history\.g_bank\[(\d+)\]\.read_register} $name -> bank]} {
        dict lappend registers $bank $name
    }
}
foreach bank [lsort -integer [dict keys $macros]] {
    set macro_pin [get_full_name [dict get $macros $bank]]
    if {![dict exists $arrivals $macro_pin]} {
        continue
    }
    set macro_arrival [dict get $arrivals $macro_pin]
    if {![dict exists $registers $bank]} {
        fail "bank $bank has no read register"
        continue
    }
    set first ""
    set last ""
    foreach name [dict get $registers $bank] {
        set offset [expr {[dict get $arrivals $name] - $macro_arrival}]
        if {$first eq "" || $offset < $first} {
            set first $offset
            set first_name $name
        }
        if {$last eq "" || $offset > $last} {
            set last $offset
            set last_name $name
        }
    }
    puts [format "clock-tree: %s: bank %s, %d read registers, A_CLK %s ns, registers later by %s to %s ns" \
        $corner $bank [llength [dict get $registers $bank]] [ns $macro_arrival] [ns $first] [ns $last]]
    if {$first < $window_early} {
        fail "bank $bank: $first_name is clocked [ns [expr {-$first}]] ns before A_CLK"
    }
    if {$last > $window_late} {
        fail "bank $bank: $last_name is clocked [ns $last] ns after A_CLK, over $window_late ns"
    }
}
foreach bank [dict keys $registers] {
    if {![dict exists $macros $bank]} {
        fail "read registers of bank $bank have no macro"
    }
}

if {$failures} {
    puts "clock-tree: $corner: $failures failures"
    exit 1
}
puts "clock-tree: $corner: pass"
