# Como-WBD slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                    # twice the slice's own estimate of 22,000

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeram7_64x256 = 6.0 }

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

# Outline fixed at RTL freeze from 52% utilization (204 x 62.1 um)
[[goal]]
figure = "die_area_um2"
min = 12600
max = 12730
