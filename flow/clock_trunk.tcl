# Clock trunk along the middle band

# Build the trunk only where the level asks for it
if {![info exists ::env(SBT_CLOCK_TRUNK_CELL)] || $::env(SBT_CLOCK_TRUNK_CELL) eq ""} {
    puts "clock_trunk: none at this level, the tree builder takes clk from its port"
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set cell $::env(SBT_CLOCK_TRUNK_CELL)
set spacing $::env(SBT_CLOCK_TRUNK_SPACING)

# Find the port
set port [$block findBTerm clk]
set clk_net [$port getNet]
set port_x [expr {[lindex [$port getFirstPinLocation] 1] / double($dbu)}]
set loads [get_pins -of_objects [get_nets [$clk_net getName]] -filter "direction == input"]
puts [format "clock_trunk: clk has %d loads, the trunk runs from x %.1f to the root at x %.1f, y %.1f um" \
    [llength $loads] $port_x $root_x $trunk_y]

# Lay the trunk from the root back to the port
# Each buffer takes over every load of the one after it, so the chain ends at the
# port with the root driving all the clock's loads.
set count [expr {int(ceil(($root_x - $port_x) / $spacing))}]
set trunk_nets [list [$clk_net getName]]
set buffers {}
for {set step 0} {$step <= $count} {incr step} {
    set x [expr {$step == $count ? $port_x + 10.0 : $root_x - $step * ($root_x - $port_x) / $count}]
    set buffer [insert_buffer -buffer_cell $cell -net [$clk_net getName] -location [list $x $trunk_y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend buffers $buffer
    puts [format "clock_trunk: buffer at x %.1f um" $x]
}
foreach buffer [lrange $buffers 1 end] {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [get_full_name $buffer]] \
        -filter "direction == output"]]]
}
set root [lindex $buffers 0]
set root_pin [get_pins -of_objects [get_cells [get_full_name $root]] -filter "direction == output"]

# Route the trunk at double width and spacing
# The new nets are marked as clock nets, so that they keep to the clock layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    [$block findNet $net] setSigType CLOCK
    assign_ndr -ndr clock_trunk -net $net
}
puts "clock_trunk: [llength $trunk_nets] trunk nets at double width and spacing"

# Start the tree at the root
# The builder balances every leaf below the root, the clock gates' branches included.
# It takes its sources from the clocks, so clk is defined at the root's output for the
# tree alone, and flow/post_cts.tcl reads the constraints again, which put it back on
# the port with the trunk in its latency.
create_clock -name clk -period [get_property [get_clocks clk] period] $root_pin
puts "clock_trunk: the tree starts at [get_full_name $root_pin]"
