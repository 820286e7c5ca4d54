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
