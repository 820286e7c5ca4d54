# Four-channel derivative

export SBT_CHANNELS = 4

# Outline
# Derived by flow/outline.py from the first synthesis at four channels, 52% starting
# utilization and 1.5:1, and fixed there, because the RTL was already frozen.
export DIE_AREA = 0 0 2616.96 1753.92
export CORE_AREA = 10.08 11.34 2606.88 1742.58

# Floorplan windows
# Two blocks of four banks leave a middle band of about 800 um. Both column gaps keep
# the cell-free mouth of the released level.
export SBT_WEST_REGION = 500
export SBT_COLUMN_GAP = 72
export SBT_MIDDLE_BAND = 750 850
export SBT_GAP_MOUTH = 30

# Clock trunk
# Two sg13g2_buf_16 carry clk east along the middle band, one at the west pin and the
# root at the core's centre, and the tree builder balances the leaves below the root.
# The trunk routes at double width and spacing, and every clock net above the sinks'
# own nets stays on Metal4 and Metal5. On those layers a tree buffer can drive 900 um,
# which takes the tree from up to 22 levels to 8.
export SBT_CLOCK_TRUNK_CELL = sg13g2_buf_16
export SBT_CLOCK_TRUNK_SPACING = 1400
export CTS_BUF_DISTANCE = 900
export SBT_CLOCK_LAYERS = Metal4-Metal5

# Sign-off
SBT_DESIGN_FILE = designs/sbt4.json
SBT_SIGNOFF_CONFIG = signoff/sbt4.toml
SBT_SUPPLY_FILE = signoff/sbt4.supply.toml
