# Como-WBD top level: the specification's limits and goals
kind = "block"
kit = "asap7"
cells = 28000                    # twice the top level's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail; the slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 14.0 }

# Clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Fill interface
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Descriptor interface
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Status and readback interface
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Leaf ports
[[timing.port]]
name = ["leaf*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset and other ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained decode rate and first-vector latency
[[goal]]
figure = "bench_weights_per_cycle"
min = 124.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# Outline fixed at RTL freeze from 52% utilization in the slices (834 x 173.6 um strip)
[[goal]]
figure = "die_area_um2"
min = 144000
max = 145500
