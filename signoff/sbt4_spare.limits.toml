# Sampit-SBT low-power compact derivative with spare cells, flat block on IHP SG13G2

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 cells, which the requirements give for four channels
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# samples from the down-converter
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.9]

# records to the decoder; rec_ready takes the sample input budget
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

# APB on its own clock
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained workload: one complex sample every 4 cycles on every channel
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# the compact block's die, so that either block fits the chip's slot with the same pins
[[goal]]
figure = "die_area_um2"
max = 3687152

# power on the compact block's workload, window and corner: at most three quarters of its 79.15 mW
[[goal]]
figure = "power_mw"
max = 59.4
