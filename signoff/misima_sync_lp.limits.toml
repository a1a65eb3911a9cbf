# Misima-SYNC power recovery: limits from its specification
# Release 1.2's block, clock, outline, pins, port budgets and rules, with the SRAM clocks gated and a power goal
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram7_256x32 = 1.5
fakeram_256x64 = 2.5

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

# kernel throughput from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_vector"
max = 20.0

[[goal]]
figure = "throughput_msps"
value = "1000.0 * bench_lanes / (period_ns * bench_cycles_per_vector)"
min = 180.0

# outline of release 1.1, so that the recovery shares its abstract
[[goal]]
figure = "die_area_um2"
max = 15460.0

# four lanes, as release 1.2
[[goal]]
figure = "bench_lanes"
min = 4.0
max = 4.0

# power at TT on the workload, the requirements' SRAM power included: release 1.2's 33.37 mW less the scratchpad's
# idle macro clocks (8.5 mW), with 0.6 mW for the clock gates and the new layout
[[goal]]
figure = "power_mw"
max = 25.5
