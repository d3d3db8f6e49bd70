# Wismar-ELE sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts 3 mW in the power that feeds the IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# tile stream, west edge
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# pose and segment stream, south edge
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# score stream, south edge
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# register ring, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained scoring rate from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.6

# outline frozen with the RTL: 3:2 at 54% starting utilization, scan flops
# and tap cells counted (die 237.654 x 159.840 um)
[[goal]]
figure = "die_area_um2"
max = 37987
