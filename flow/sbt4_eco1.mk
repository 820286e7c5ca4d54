# Four-channel derivative after functional ECO 1

# Start
# The ECO starts from the routed sbt4 database that make rebuilds from the frozen
# sources, so the level keeps sbt4's settings and adds only its own files.
include $(dir $(lastword $(MAKEFILE_LIST)))sbt4.mk
SBT_ECO_START = sbt4

# Source
SBT_PATCHED_SOURCE = 1

# Sign-off
SBT_DESIGN_FILE = designs/sbt4_eco1.json
SBT_SIGNOFF_CONFIG = signoff/sbt4_eco1.toml
SBT_SUPPLY_FILE = signoff/sbt4.supply.toml
