# Sampit-SBT flow settings

SBT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SBT_LEVEL ?= sbt
SBT_BUILD ?= $(SBT_ROOT)/build/$(SBT_LEVEL)

# Level
# Each level's own settings (channel count, outline, floorplan windows) stand in
# flow/LEVEL.mk.
include $(SBT_ROOT)/flow/$(SBT_LEVEL).mk

# Design
export DESIGN_NAME = sbt_top
export DESIGN_NICKNAME = $(SBT_LEVEL)
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(SBT_BUILD)/flow
export SDC_FILE = $(SBT_ROOT)/constraints/sbt.sdc
export SYNTH_NETLIST_FILES = $(SBT_BUILD)/synth/sbt_top.v
export NUM_CORES = 8

# Memories from the run-time kit copy
export SBT_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
SBT_KIT = $(SBT_BUILD)/kit/sg13g2_sram
export ADDITIONAL_LEFS = $(SBT_KIT)/lef/$(SBT_MACRO).lef
export ADDITIONAL_GDS = $(SBT_KIT)/gds/$(SBT_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SBT_KIT)/lib/$(SBT_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SBT_KIT)/lib/$(SBT_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SBT_KIT)/lib/$(SBT_MACRO)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Cells
# Flops stay plain through synthesis and placement repair; the scan swap alone makes
# scan flops. Clock gates are instantiated, never inferred.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 \
    sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_2 sg13g2_ebufn_4 \
    sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
export MAKE_TRACKS = $(SBT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(SBT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(SBT_ROOT)/flow/scan_swap.tcl
export SBT_SCAN_CELLS = $(SBT_ROOT)/flow/scan_cells.txt

# Pins
export IO_CONSTRAINTS = $(SBT_ROOT)/flow/pins.tcl
export SBT_PIN_ORDER ?= $(SBT_ROOT)/flow/sbt.pins
export SBT_WEST_PIN_PITCH = 8.4
export SBT_EAST_PIN_PITCH = 6.72
export SBT_NORTH_PIN_PITCH = 4.32
export SBT_NORTH_PIN_START = 20

# Macros
# The router's gcells are 7.2 um square; macro_place.tcl fits the gaps and pin edges
# to them.
export MACRO_PLACEMENT_TCL = $(SBT_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(SBT_ROOT)/flow/rows.tcl
export POST_TAPCELL_TCL = $(SBT_ROOT)/flow/history_registers.tcl
export SBT_PIN_CHANNEL = 80
export SBT_GCELL = 7.2
export SBT_MACRO_HALO = 4
export MACRO_PLACE_HALO = $(SBT_MACRO_HALO) $(SBT_MACRO_HALO)

# Power grid
# The TopMetal1 straps alternate VDD and VSS every 75.6 um. Each crossing with a Metal1
# rail is a via stack that blocks Metal2 to Metal5, so the straps are kept sparse for
# the pin channels' sake; the static drop is judged at sign-off.
export PDN_TCL = $(SBT_ROOT)/flow/pdn.tcl
export SBT_STRAP_WIDTH = 2.2
export SBT_STRAP_PITCH = 151.2
export SBT_STRAP_OFFSET = 13.6
export SBT_MACRO_STRAP_WIDTH = 2.0
export SBT_MACRO_STRAP_PITCH = 24.0
export SBT_MACRO_STRAP_OFFSET = 6.0

# Placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SBT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SBT_ROOT)/flow/port_buffers.tcl
export SBT_CLK_CHAINS = 0 1 2 3 4 5 6
export SBT_PCLK_CHAIN = 7
export SBT_SCAN_STRIP = 40

include $(SBT_ROOT)/flow/route.mk
