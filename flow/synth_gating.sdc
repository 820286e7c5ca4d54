# Timing of the reset and test pins, for synthesis at levels with inferred clock gates
#
# Synthesis gates no register whose clear it cannot time: a clear that an untimed pin
# or a path exception reaches. Every register's clear here is its domain's synchronized
# reset, passed straight from the reset pin when scan_mode is set, so without this file
# no enable in the core gets a gate. Read after constraints/sbt.sdc by synthesis alone;
# layout and sign-off time the block with constraints/sbt.sdc as it stands.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -from [get_ports presetn]
set_input_delay 0 -clock clk [get_ports {rst_n scan_mode scan_en}]
set_input_delay 0 -clock pclk [get_ports presetn]
