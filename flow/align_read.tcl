# Bank read register alignment, used after the clock tree and again after global routing

source [file join [file dirname [info script]] clock_arrival.tcl]

# Read registers must be clocked 0 to 0.3 ns after their macro's A_CLK at every corner.
# The offset is made of cell delays that shrink at the fast corner, where it comes out
# 0.1 to 0.25 ns under the slow one, so a bank is aimed at the largest margin to both
# ends: the fast offset to 0 and the slow offset to 0.3 ns. Routing later raised the
# global route's estimate by up to 0.06 ns (slow) and 0.03 ns (fast) on the first
# four-channel layout, and the margins allow for that rise.
set ::read_window_late 0.3
set ::read_rise_slow 0.04
set ::read_rise_fast 0.02

# Find each bank's macro clock pin, clock gate and read registers
proc read_alignment_pins {} {
    set macro_pins [dict create]
    set gate_pins [dict create]
    set register_pins [dict create]
    foreach pin [get_pins */A_CLK] {
        if {[regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_macro/A_CLK$} [get_full_name $pin] -> bank]} {
            dict set macro_pins $bank $pin
        }
    }
    foreach pin [get_pins -of_objects [get_cells *u_gate.u_cell] -filter "name == CLK"] {
        if {[regexp {g_bank\\?\[([0-9]+)\\?\]\.u_gate\.u_cell/CLK$} [get_full_name $pin] -> bank]} {
            dict set gate_pins $bank $pin
        }
    }
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[regexp {g_bank\\?\[([0-9]+)\\?\]\.read_register\\?\[[0-9]+\\?\][^/]*/CLK$} [get_full_name $pin] -> bank]} {
            dict lappend register_pins $bank $pin
        }
    }
    if {![dict size $macro_pins] || [lsort [dict keys $macro_pins]] ne [lsort [dict keys $register_pins]]
        || [lsort [dict keys $macro_pins]] ne [lsort [dict keys $gate_pins]]} {
        utl::error FLW 952 "align_read: banks [dict keys $macro_pins] have read registers\
            [dict keys $register_pins] and clock gates [dict keys $gate_pins]"
    }
    return [list $macro_pins $gate_pins $register_pins]
}

# Mean offset of a bank's read registers after its A_CLK at one corner
proc read_offset {macro_pin registers scene} {
    set times [lmap pin $registers {clock_arrival $pin clk $scene}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_arrival $macro_pin clk $scene]}]
}

# Margins of a bank to the window's early and late ends
proc read_margins {macro_pin registers} {
    set slow [read_offset $macro_pin $registers slow]
    set fast [read_offset $macro_pin $registers fast]
    set early [expr {$fast + $::read_rise_fast}]
    set late [expr {$::read_window_late - $slow - $::read_rise_slow}]
    return [list $slow $fast $early $late [expr {min($early, $late)}]]
}

# Take out a buffer that insert_buffer added
# Its loads go back on its input net, and the buffer and its output net are deleted.
proc remove_align_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 953 "align_read: no buffer $name to take out"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Estimate the parasitics again after a change
# On the global route, the changed nets are legalized and routed first, because an
# unrouted net reads no wire at all.
proc refresh_parasitics {estimate} {
    if {$estimate eq "global_routing"} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -$estimate
    }
}

# Align every bank
# A buffer before A_CLK makes the registers earlier against the macro, one before the
# bank's clock gate later. A bank takes buffers on the side of its smaller margin for as
# long as each one raises that margin, and the last one, which did not, is taken out
# again. $estimate names the parasitics: placement, or global_routing inside an
# incremental global route. Only a bank whose margin is under $needed is changed.
proc align_read_registers {stage estimate {needed 1.0}} {
    lassign [read_alignment_pins] macro_pins gate_pins register_pins
    set added 0
    foreach bank [lsort -integer [dict keys $macro_pins]] {
        set macro_pin [dict get $macro_pins $bank]
        set registers [dict get $register_pins $bank]
        lassign [read_margins $macro_pin $registers] slow fast early late margin
        puts [format "align_read: %s: bank %d read registers %.3f ns (slow) and %.3f ns (fast) after A_CLK, margin %.3f ns" \
            $stage $bank $slow $fast $margin]
        set inserted 0
        while {$inserted < 8 && $margin < $needed} {
            set target [expr {$early < $late ? [dict get $gate_pins $bank] : $macro_pin}]
            set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $target \
                -buffer_name clock_align -net_name clock_align]]
            refresh_parasitics $estimate
            set result [read_margins $macro_pin $registers]
            if {[lindex $result end] <= $margin} {
                remove_align_buffer $buffer
                refresh_parasitics $estimate
                break
            }
            lassign $result slow fast early late margin
            incr inserted
        }
        incr added $inserted
        puts [format "align_read: %s: bank %d read registers %.3f ns (slow) and %.3f ns (fast) after A_CLK,\
            margin %.3f ns, %d buffers added" $stage $bank $slow $fast $margin $inserted]
    }
    return $added
}
