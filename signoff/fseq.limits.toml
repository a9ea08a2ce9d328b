# fseq: thermal inkjet firing sequencer, IHP SG13G2, one flat level

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 112,000-cell estimate at eight lanes
cells = 224000

[limits]
# 2% per rail at 1.25 times full-load power; the power check runs the
# full-load workload, and a static drop scales with current: 2 / 1.25
ir_drop_pct = 1.6

[timing]
# register-port crossing: one core period
max_delay_ns = 8.0

# core and register clocks in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# north edge: image stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# north edge: register port, 9 ns of its 20 ns period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# south edge: fire data, addresses and fire lines
[[timing.port]]
name = ["fire_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.4]

# south edge: sensor stream
[[timing.port]]
name = ["sns_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

# test ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained column period at full load: 16 phases of 2048/8 + 16 cycles
[[goal]]
figure = "bench_column_cycles"
max = 4352

# outline at RTL freeze: the frozen RTL's synthesized area, 3,597,596 um2 with
# the macros, at 63% utilization gives a core of 5,710,470 um2 as a 4:1 strip
# (4,779 x 1,195 um); with its 10 um margin the die is 4,799 x 1,215 um
[[goal]]
figure = "die_area_um2"
max = 5830000
