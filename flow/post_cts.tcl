# Timing repair after the clock tree

source [file join [file dirname [info script]] align_read.tcl]

# Count the port budgets from the tree
# The constraints place each port's delay against the mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Align each bank's read registers with its macro
# The tree builder balances the gated read registers against the macros, and leaves
# them up to 0.4 ns after A_CLK. Buffers before A_CLK or before the bank's clock gate
# aim each bank at the middle of the 0 to 0.3 ns window of the read path, at the slow
# and fast corners together. flow/post_groute.tcl aligns again on the global route.
align_read_registers cts placement

# Hold into the macros
# The macros' inputs need 0.32 to 0.37 ns of hold at the fast corner, and their clock
# comes up to 0.13 ns after that of the registers that launch into them. The global
# route's estimate reads the nets into them as slower than sign-off's extraction does,
# so hold there is repaired with more uncertainty at the macros' clock pins until
# global routing ends (flow/route.mk). flow/post_groute.tcl takes it off again, so that
# later stages and the views keep the constraints as written.
set_clock_uncertainty -hold [expr {0.05 + $::env(SBT_MACRO_HOLD_MARGIN)}] [get_pins */A_CLK]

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
# Repair only failing paths where the level asks for it
# Before routing, timing repair otherwise sizes and buffers every path for slack and area
# together, most of them paths that met, and adds about a thousand cells that no limit
# needs.
set few_cells {}
if {[info exists ::env(SBT_REPAIR_FEW_CELLS)] && $::env(SBT_REPAIR_FEW_CELLS) ne ""} {
    set few_cells -few_cells
}
repair_timing_helper {*}$few_cells
detailed_placement
check_placement -verbose
