# Netlist of a saved stage for the equivalence check

read_db $::env(SBT_ODB)
set block [ord::get_db_block]

# Take the scan outputs off
# The RTL ties them low and the chains drive them, so they are left out of the check.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(SBT_NETLIST)
puts "write_netlist: $::env(SBT_NETLIST) without the scan outputs"
