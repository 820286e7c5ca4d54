# Hand-off views of the routed block at one corner

foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(SBT_ODB)
read_sdc $::env(SBT_SDC)
read_spef $::env(SBT_SPEF)
set_propagated_clock [all_clocks]

# Leave the source latency to the chip
# The model holds the block's own tree, and the chip adds its latency up to the port.
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model $::env(SBT_LIB)
puts "write_views: $::env(SBT_LIB)"

# Write the abstract once
if {[info exists ::env(SBT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(SBT_LEF)
    puts "write_views: $::env(SBT_LEF)"
}

# Write the netlist once
# Only the fill cells are left out. The flow's own netlist also drops the antenna diodes
# as physical cells, although the parasitics load their pins.
if {[info exists ::env(SBT_NETLIST)]} {
    write_verilog -remove_cells $::env(SBT_REMOVE_CELLS) $::env(SBT_NETLIST)
    puts "write_views: $::env(SBT_NETLIST)"
}
