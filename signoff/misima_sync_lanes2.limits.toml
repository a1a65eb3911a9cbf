# Misima-SYNC two-lane derivative: limits from its specification
# Same clock, pins, port budgets and rules as the 900 MHz release, at two lanes, with a 4 KB scratchpad of two
# 256x64 macros and its own outline
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scratchpad banks and the program memory's low part are 256x64, its high part 256x32
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5

# core clock: 900 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# west: sample and configuration stream from the adjacent decimation filter
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# east: report stream and trigger to the modem controller
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south: synchronous reset from the chip's reset controller
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# south: scan ports, idle in function
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# kernel throughput from the testbench's workload run: two lanes at 20 cycles a vector give 90 MS/s
[[goal]]
figure = "bench_cycles_per_vector"
max = 20.0

[[goal]]
figure = "throughput_msps"
value = "1000.0 * bench_lanes / (period_ns * bench_cycles_per_vector)"
min = 90.0

[[goal]]
figure = "bench_lanes"
min = 2.0
max = 2.0

# two-lane outline: width 1.5 times height, at most 10,000 um2
[[goal]]
figure = "die_area_um2"
max = 10000.0
