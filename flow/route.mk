# Sampit-SBT clock tree and routing settings

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so the leaf clusters hold 8 sinks. The
# buffer distance is the level's own.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(SBT_ROOT)/flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SBT_ROOT)/flow/post_cts.tcl
export SBT_SDC = $(SBT_ROOT)/constraints/sbt.sdc

# Repair
# Hold is repaired with 0.1 ns to spare. The macros' inputs need about 0.9 ns of hold at
# the slow corner, and the margin keeps them met once the wires are extracted.
export HOLD_SLACK_MARGIN = 0.1

# Into the macros, hold is repaired with 0.1 ns more, as clock uncertainty at their
# clock pins from flow/post_cts.tcl to the end of global routing. The global route's
# estimate read the nets into the macros up to 0.135 ns slower than sign-off's
# extraction where they came within 0.2 ns of hold. Another 0.2 ns cost 0.5 ns of setup
# at three channels, where hold buffers on an integrator output also delay the loop.
export SBT_MACRO_HOLD_MARGIN = 0.1

# After global routing
# The read registers are aligned again on the global route's estimate, and the extra
# hold uncertainty comes off.
export POST_GLOBAL_ROUTE_TCL = $(SBT_ROOT)/flow/post_groute.tcl
