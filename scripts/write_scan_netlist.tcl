# Netlist of a saved stage with its scan ports

read_db $::env(SBT_ODB)
write_verilog $::env(SBT_NETLIST)
puts "write_scan_netlist: $::env(SBT_NETLIST)"
