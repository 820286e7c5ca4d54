# Low-power compact derivative
# The compact block with the load enables of its registers turned into clock gates by
# synthesis: the same sources, die, pins, grid, clock trunk and floorplan windows.

export SBT_CHANNELS = 4

# Source
# Release 1.2's function, the frozen sources with the patches in eco/, synthesized and
# laid out from the start.
SBT_PATCHED_SOURCE = 1

# Outline
# sbt4_compact's die and core, kept so that either block fits the chip's slot with the
# same pins. They were derived by flow/outline.py from the first synthesis of the patched sources at 65%
# starting utilization and 1.5:1, and fixed there: 65,736 cells, 1,140,674 um2 of
# standard cells with scan flops and 1,200,819 um2 of macros give a core of
# 2,324.64 x 1,549.80 um and a die of 3,687,151 um2 for the chip's slot of 3.70 mm2.
export SBT_START_UTILIZATION = 0.65
export SBT_OUTLINE_FROM = sbt4_compact
export DIE_AREA = 0 0 2344.80 1572.48
export CORE_AREA = 10.08 11.34 2334.72 1561.14

# Clock gating
# Synthesis turns each load enable into sg13g2_slgcp_1 gates, the cell of the RTL's own
# gates, from 2 to 8 register bits a gate (the derivation is in the plan, section Low-
# power compact derivative, and in the gating run record). These registers get none:
# the synchronizer and reset synchronizer stages, whose clocks must not stop under a
# crossing; the bank read registers, already behind the bank gates and aligned to A_CLK;
# and the registers that drive the enables of the RTL's own gates (channel, mixer and
# bank gates), which would otherwise sit behind a second gate on their own clock path.
SBT_CLOCK_GATE_CELL = sg13g2_slgcp_1
SBT_CLOCK_GATE_BITS = 2 8
SBT_CLOCK_GATE_EXCEPT = *.sync_stage1 *.sync_stage2 u_history.g_bank*.read_register \
    u_sample_in.chan_active u_sample_in.chan_done u_sample_in.sample_last u_cdc.enable_request \
    g_mixer*.mixer_enable u_history.read_sampled
# Synthesis takes no register behind an untimed clear for gating, and every clear here
# passes the reset pins straight through in scan mode. For synthesis alone, the reset
# and test pins are timed to their clocks (flow/synth_gating.sdc); layout and sign-off
# read the block's constraints unchanged.
SBT_SYNTH_SDC = flow/synth_gating.sdc
# Each inferred gate's test enable goes on scan_en with the scan flops' (flow/scan_swap.tcl).
export SBT_INFERRED_GATES = 1

# Floorplan windows
# The two macro columns with their gap take 1,641 um of the core's width. A west region
# of 470 um keeps the north pins at their pitch and positions, and leaves 212 um for the
# east region. The blocks leave a middle band of 620 um.
export SBT_WEST_REGION = 470
export SBT_COLUMN_GAP = 72
export SBT_MIDDLE_BAND = 590 650
export SBT_GAP_MOUTH = 30

# Pin channels
# At 60% placement density the placer filled the north pin channel with channel 1's
# logic, whose wires along the channel overflowed 96 gcell edges beside the column gap.
# A soft blockage keeps the middle of each channel free, 16 um clear of the macros.
export SBT_PIN_CHANNEL_KEEPOUT = 16

# Power grid
# The grid keeps sbt4's TopMetal1 straps every 151.2 um. With the same power over 80% of
# the core, 15 and 16 straps instead of 17 carry about 12% more current each, and the
# denser cells draw up to 37% more current a rail length. That takes sbt4's drop of
# 0.17% to about 0.25% and its worst electromigration figure of 0.239 of the limit to
# about 0.33, both far inside their limits.

# Placement
# The cells take 57% of the core outside the macros and halos after the timing-driven
# placer's buffering, so the target density leaves 3 points.
export PLACE_DENSITY = 0.60

# Repair
# The floorplan's timing repair works on wire load models before any cell is placed, and
# the misses it sees there vanish once the cells are placed, so the synthesized netlist
# goes to placement as it is, without the synthesis buffers.
export REMOVE_ABC_BUFFERS = 1

# After the tree and on the global route, timing repair changes only the cells of failing
# paths. Without that it sized and buffered paths that met, for about 2,100 cells.
export SBT_REPAIR_FEW_CELLS = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Tie cells
# The macros' tied pins share a tie cell, eight pins a cell, as the flops' reset pins do.
export SBT_MACRO_TIE_FANOUT = 8

# Clock trunk
# As at sbt4, from the west pin to a root at the core's centre. The farthest sinks lie
# only 2 to 8% nearer the root than at sbt4, so the buffer distance stays.
export SBT_CLOCK_TRUNK_CELL = sg13g2_buf_16
export SBT_CLOCK_TRUNK_SPACING = 1400
export CTS_BUF_DISTANCE = 900
export SBT_CLOCK_LAYERS = Metal4-Metal5

# Chip slot abstract
SBT_SAME_ABSTRACT_AS = sbt4_compact

# Sign-off
SBT_DESIGN_FILE = designs/sbt4_lp.json
SBT_SIGNOFF_CONFIG = signoff/sbt4_lp.toml
SBT_SUPPLY_FILE = signoff/sbt4_lp.supply.toml
SBT_POWER_COMPARE = sbt4_compact
