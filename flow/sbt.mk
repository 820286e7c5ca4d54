# Released level, three channels

export SBT_CHANNELS = 3

# Outline
# Derived by flow/outline.py from the synthesized netlist at 52% starting utilization
# and 1.5:1, and fixed at RTL freeze.
export DIE_AREA = 0 0 2310.72 1549.80
export CORE_AREA = 10.08 11.34 2300.64 1538.46

# Floorplan windows
# The macro blocks start 500 um from the west edge. The middle band between them must
# come out 550 to 650 um high, and each column gap keeps 30 um free of cells where it
# opens onto the band.
export SBT_WEST_REGION = 500
export SBT_COLUMN_GAP = 60
export SBT_MIDDLE_BAND = 550 650
export SBT_GAP_MOUTH = 30

# Clock trunk
# As at four channels: two sg13g2_buf_16 carry clk east along the middle band, one at
# the west pin and the root at the core's centre, and the tree builder balances the
# leaves below the root. The builder alone from the pin, with a buffer every 300 um,
# spread the latest arrival over 0.5 to 0.8 ns between placement draws (run record
# Clock tree, section Insertion rise). The trunk routes at double width and spacing,
# and every clock net above the sinks' own nets stays on Metal4 and Metal5, where a
# tree buffer can drive 900 um.
export SBT_CLOCK_TRUNK_CELL = sg13g2_buf_16
export SBT_CLOCK_TRUNK_SPACING = 1400
export CTS_BUF_DISTANCE = 900
export SBT_CLOCK_LAYERS = Metal4-Metal5

# Sign-off
SBT_DESIGN_FILE = design.json
SBT_SIGNOFF_CONFIG = signoff/sbt.toml
SBT_SUPPLY_FILE = signoff/sbt.supply.toml
