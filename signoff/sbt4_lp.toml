# Sampit-SBT low-power compact derivative, sign-off configuration

include = ["signoff/sbt4_lp.limits.toml", "signoff/sbt4_lp.supply.toml"]
design = "designs/sbt4_lp.json"

# The patched RTL through the synthesis script with clock gating, laid out from the start
[files]
synth = "build/sbt4_lp/synth/sbt_top.v"
def = "build/sbt4_lp/flow/results/ihp-sg13g2/sbt4_lp/base/6_final.def"
gds = "build/sbt4_lp/flow/results/ihp-sg13g2/sbt4_lp/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# APB inputs the slave never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "accesses are 32-bit, so the byte address bits 1:0 are ignored, and the slave decides each response from apb_psel and its own ready register, so apb_penable is not needed (interface description, section APB and its register notes)"

# Static drop, the block's share of the specification's 3%
# The locked limit of 3% cannot be tightened from here, so the share is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Power on full histories
# The compact block's workload, window, corner and macro read addition, unchanged.
# The history run fills every channel's history, and the window between these marks
# covers 16 dumps in which each channel writes one entry and reads 256 a dump, at
# the full sample rate.
[power]
workload = "test=history"
from_ns = "full_history_from_ns"
to_ns = "full_history_to_ns"

# Add the read energy that the activity misses
# The macro's read energy (68.9 pJ) is tied to A_MEN and A_REN both high at A_CLK, and
# power from toggle counts weighs that as if the two were independent, which gave each
# macro 0.036 mW. A bank takes 128 reads every 2,048 cycles of 8.70 ns, 0.495 mW, so
# the difference is added.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.46

# Layout decks with the kit's extra rules, as in a whole run
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/sbt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbt.sdc"]

# Scan data ports, whose budgets the developers set
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports during shift keep the sample and record budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

# Drive and load of every port
# The neighbours lie 400 um of Metal3 from the west and east edges and 1,000 um of Metal2
# from the north edge, and take each output in a cell no larger than an sg13g2_buf_4.
# They drive the north inputs through an sg13g2_buf_2, because that wire and the
# block's own pin come to more than an sg13g2_buf_1 may drive.
[[timing.port]]
name = "smp_*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "rec_*"
driver = "sg13g2_buf_1"
load_ff = 77

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_*"
driver = "sg13g2_buf_2"
load_ff = 173

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_2"
load_ff = 173

# Clocks, from the chip's tree
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into chains after the first global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with scan_mode set, each reset synchronizer passes its reset pin straight through, so shifting never resets a domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each released through its domain's two-flop reset synchronizer"

# Handshake controls
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge", "u_cdc.core_release"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, and the core reset flag, each into a two-flop synchronizer"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held_*"]
reason = "the configuration word is held stable from a cycle before the request rises until the acknowledge returns, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_dump_count", "u_cdc.status_overrun_count", "u_cdc.status_lock_u", "u_cdc.status_lock_l", "u_cdc.status_decision", "u_cdc.status_late", "u_cdc.status_pending", "u_cdc.status_drop_count", "u_cdc.status_fill_count", "u_cdc.status_enable", "u_cdc.status_vote_threshold", "u_cdc.status_gain_k*", "u_cdc.status_lock_threshold"]
reason = "the status snapshot is loaded only on a synchronized request and held until the APB side has seen the acknowledge"

