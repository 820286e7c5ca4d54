# Sampit-SBT compact four-channel derivative, flat block on IHP SG13G2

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

# the next chip's slot: a die of at most 3.70 mm2 at 1.5:1, about 80% of the released four-channel die; the outline derived at 65% starting utilization is fixed at the first synthesis
[[goal]]
figure = "die_area_um2"
max = 3700000
