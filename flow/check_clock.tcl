# Clock tree check at the slow corner

foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SBT_ODB)
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SBT_SPEF)]} {
    read_spef $::env(SBT_SPEF)
} else {
    estimate_parasitics -placement
}

# Limits in ns
set insertion_limit 2.7
set skew_limit 0.6
set read_window {0.0 0.3}

set failures 0
proc pass {item text} {
    puts "check_clock: pass $item: $text"
}
proc fail {item text} {
    global failures
    incr failures
    puts "check_clock: FAIL $item: $text"
}

source [file join [file dirname [info script]] clock_arrival.tcl]
puts "check_clock: $::env(SBT_ODB), late arrivals at the slow corner"

# Collect the sinks of each clock
# Every register and macro clock pin counts. Clock gates are part of the tree.
set arrivals [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    foreach clock {clk pclk} {
        set time [clock_arrival $pin $clock]
        if {$time ne ""} {
            dict set arrivals $clock [get_full_name $pin] $time
        }
    }
}

# Insertion and skew of each clock
foreach clock {clk pclk} {
    if {![dict exists $arrivals $clock]} {
        fail $clock "no clock pin reached"
        continue
    }
    set times [dict values [dict get $arrivals $clock]]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set skew [expr {$latest - $earliest}]
    set first ""
    set last ""
    dict for {pin time} [dict get $arrivals $clock] {
        if {$time == $latest} {
            set last $pin
        }
        if {$time == $earliest} {
            set first $pin
        }
    }
    set text [format "%d sinks, insertion %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
        [llength $times] $earliest $latest $skew $first $last]
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        fail $clock "$text, limits $insertion_limit and $skew_limit ns"
    } else {
        pass $clock $text
    }
}

# Bank read registers against their macro's clock
# Each register must be clocked no earlier than its macro's A_CLK and at most 0.3 ns
# after it.
lassign $read_window window_low window_high
set clk_arrivals [dict get $arrivals clk]
set bank_list {}
dict for {pin time} $clk_arrivals {
    if {[regexp {^u_history\.g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_macro/A_CLK$} $pin -> bank]} {
        lappend bank_list $bank
    }
}
if {![llength $bank_list]} {
    fail read_clock "no arrival at any bank's A_CLK pin"
}
foreach bank [lsort -integer $bank_list] {
    set macro_time ""
    set offsets {}
    dict for {pin time} $clk_arrivals {
        if {[regexp "^u_history\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.u_macro/A_CLK\$" $pin]} {
            set macro_time $time
        }
    }
    if {$macro_time eq ""} {
        fail read_clock "no arrival at the A_CLK pin of bank $bank"
        continue
    }
    dict for {pin time} $clk_arrivals {
        if {[regexp "^u_history\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.read_register" $pin]} {
            lappend offsets [expr {$time - $macro_time}]
        }
    }
    if {[llength $offsets] != 64} {
        fail read_clock "bank $bank has [llength $offsets] read register clock pins, not 64"
        continue
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set text [format "bank %d A_CLK at %.3f ns, its read registers %+.3f to %+.3f ns after it" $bank $macro_time $low $high]
    if {$low < $window_low || $high > $window_high} {
        fail read_clock "$text, not within $window_low to $window_high ns"
    } else {
        pass read_clock $text
    }
}

puts "check_clock: $failures failures"
if {$failures} {
    exit 1
}
