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

# Clock tree
# The builder takes clk from its west port. A buffer every 300 um at most keeps the tree
# to about 20 levels over the 2.7 mm to the far banks.
export CTS_BUF_DISTANCE = 300

# Sign-off
SBT_DESIGN_FILE = design.json
SBT_SIGNOFF_CONFIG = signoff/sbt.toml
SBT_SUPPLY_FILE = signoff/sbt.supply.toml
