# Timing repair after the clock tree

source [file join [file dirname [info script]] clock_arrival.tcl]

# Count the port budgets from the tree
# The constraints place each port's delay against the mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find each bank's macro clock pin, clock gate and read registers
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

# Align each bank's read registers with its macro
# The tree builder balances the gated read registers against the macros, and leaves
# them up to 0.4 ns after A_CLK. A buffer before A_CLK, or before the bank's clock gate
# where the registers come too early, moves the mean offset into 0.08 to 0.22 ns, well
# inside the 0 to 0.3 ns that the read path allows.
if {![dict size $macro_pins] || [lsort [dict keys $macro_pins]] ne [lsort [dict keys $register_pins]]} {
    utl::error FLW 952 "post_cts: banks [dict keys $macro_pins] have read registers [dict keys $register_pins]"
}
foreach bank [lsort -integer [dict keys $macro_pins]] {
    set macro_pin [dict get $macro_pins $bank]
    set inserted 0
    while {1} {
        set times [lmap pin [dict get $register_pins $bank] {clock_arrival $pin clk slow}]
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_arrival $macro_pin clk slow]}]
        if {$offset > 0.22} {
            set target $macro_pin
        } elseif {$offset < 0.08} {
            set target [dict get $gate_pins $bank]
        } else {
            break
        }
        if {$inserted == 8} {
            utl::error FLW 951 "post_cts: bank $bank read registers still [format %.3f $offset] ns after A_CLK"
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $target -buffer_name clock_align -net_name clock_align
        estimate_parasitics -placement
        incr inserted
    }
    puts [format "post_cts: bank %d read registers %.3f ns after A_CLK, %d buffers added" $bank $offset $inserted]
}

# Keep the port buffers
# Timing repair removes buffers that it finds of no use, a port's own among them, and
# every port must meet a buffer before any logic.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "post_cts: $kept port buffers kept out of timing repair"

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
