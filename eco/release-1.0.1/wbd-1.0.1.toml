# Como-WBD top level, release 1.0.1
# The routed top of release 1.0 with its M9 strap ends cut back to the die by a metal-only ECO
include = ["signoff/wbd.limits.toml", "signoff/wbd.common.toml"]

[files]
synth = "build/synth/wbd/wbd.v"
def = "build/wbd/results/6_1_eco.def"
gds = "build/wbd/results/6_1_eco.gds"

[frozen]
start = "build/wbd/results/6_final.def"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
# Every layer below M9 stays as routed; only the M9 straps are shortened, so M9 is left out
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8"]
reason = "the ECO only shortens the M9 straps, which ran 9 nm past the die at both ends"

# Move no cell and change no net but the two supplies
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
